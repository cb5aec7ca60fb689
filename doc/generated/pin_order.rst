.. Generated file: the pin order along each edge, from the floorplan's pin report and the placed DEF.
.. Written by make pin-order, which runs python3 scripts/pin_order.py --pins build/flow/floorplan/pins.rpt --floorplan build/flow/floorplan/floorplan.rpt --def build/flow/place/europa_tag.def --rtl rtl --out-dir doc/generated
.. Do not edit it by hand. make pin-order-check fails when it differs from the layout.

The north edge has 90 pins on M5, 0.024 x 0.084 um each, with centres at y = 177.348 um, from x = 116.892 to 135.516 um.

The south edge has 168 pins on M5, 0.024 x 0.084 um each, with centres at y = 0.042 um, from x = 108.540 to 150.780 um.

The west edge has 162 pins on M4, 0.084 x 0.024 um each, with centres at x = 0.042 um, from y = 175.308 to 84.012 um.

.. table:: Interfaces along each edge

   =====================  =====  =====  ====  ==========  =========  ==========
   Interface              Edge   Layer  Pins  First (um)  Last (um)  Pitch (um)
   =====================  =====  =====  ====  ==========  =========  ==========
   mesh request           north  M5     62    116.892     128.604    0.192
   core clock and reset   north  M5     2     129.564     129.756    0.192
   mesh response          north  M5     26    130.716     135.516    0.192
   DRAM-cache command     south  M5     66    108.540     124.140    0.240
   DRAM-cache completion  south  M5     18    125.100     129.180    0.240
   memory command         south  M5     66    130.140     145.740    0.240
   memory completion      south  M5     18    146.700     150.780    0.240
   AXI4-Lite              west   M4     108   175.308     154.764    0.192
   BIST                   west   M4     4     153.804     153.228    0.192
   scan                   west   M4     50    93.420      84.012     0.192
   =====================  =====  =====  ====  ==========  =========  ==========

.. table:: Extent of each port along its edge

   =======================  =====  =====  ====  =========  =======
   Port                     Edge   Layer  Pins  From (um)  To (um)
   =======================  =====  =====  ====  =========  =======
   ``mesh_req_addr[47:0]``  north  M5     48    116.892    125.916
   ``mesh_req_op[3:0]``     north  M5     4     126.108    126.684
   ``mesh_req_id[7:0]``     north  M5     8     126.876    128.220
   ``mesh_req_valid``       north  M5     1     128.412    128.412
   ``mesh_req_ready``       north  M5     1     128.604    128.604
   ``clk``                  north  M5     1     129.564    129.564
   ``rst_n``                north  M5     1     129.756    129.756
   ``mesh_rsp_valid``       north  M5     1     130.716    130.716
   ``mesh_rsp_ready``       north  M5     1     130.908    130.908
   ``mesh_rsp_data[23:0]``  north  M5     24    131.100    135.516
   ``dc_cmd_valid``         south  M5     1     108.540    108.540
   ``dc_cmd_ready``         south  M5     1     108.780    108.780
   ``dc_cmd_data[63:0]``    south  M5     64    109.020    124.140
   ``dc_cpl_valid``         south  M5     1     125.100    125.100
   ``dc_cpl_ready``         south  M5     1     125.340    125.340
   ``dc_cpl_data[15:0]``    south  M5     16    125.580    129.180
   ``mc_cmd_valid``         south  M5     1     130.140    130.140
   ``mc_cmd_ready``         south  M5     1     130.380    130.380
   ``mc_cmd_data[63:0]``    south  M5     64    130.620    145.740
   ``mc_cpl_valid``         south  M5     1     146.700    146.700
   ``mc_cpl_ready``         south  M5     1     146.940    146.940
   ``mc_cpl_data[15:0]``    south  M5     16    147.180    150.780
   ``s_axi_awvalid``        west   M4     1     175.308    175.308
   ``s_axi_awready``        west   M4     1     175.116    175.116
   ``s_axi_awaddr[11:0]``   west   M4     12    174.924    172.812
   ``s_axi_wvalid``         west   M4     1     172.620    172.620
   ``s_axi_wready``         west   M4     1     172.428    172.428
   ``s_axi_wdata[31:0]``    west   M4     32    172.236    166.284
   ``s_axi_wstrb[3:0]``     west   M4     4     166.092    165.516
   ``s_axi_bvalid``         west   M4     1     165.324    165.324
   ``s_axi_bready``         west   M4     1     165.132    165.132
   ``s_axi_bresp[1:0]``     west   M4     2     164.940    164.748
   ``axi_clk``              west   M4     1     164.556    164.556
   ``axi_rst_n``            west   M4     1     164.364    164.364
   ``s_axi_arvalid``        west   M4     1     164.172    164.172
   ``s_axi_arready``        west   M4     1     163.980    163.980
   ``s_axi_araddr[11:0]``   west   M4     12    163.788    161.676
   ``s_axi_rvalid``         west   M4     1     161.484    161.484
   ``s_axi_rready``         west   M4     1     161.292    161.292
   ``s_axi_rdata[31:0]``    west   M4     32    161.100    155.148
   ``s_axi_rresp[1:0]``     west   M4     2     154.956    154.764
   ``mbist_en``             west   M4     1     153.804    153.804
   ``mbist_start``          west   M4     1     153.612    153.612
   ``mbist_done``           west   M4     1     153.420    153.420
   ``mbist_fail``           west   M4     1     153.228    153.228
   ``scan_mode``            west   M4     1     93.420     93.420
   ``scan_en``              west   M4     1     93.228     93.228
   ``scan_in[23:0]``        west   M4     24    93.036     88.620
   ``scan_out[23:0]``       west   M4     24    88.428     84.012
   =======================  =====  =====  ====  =========  =======

.. table:: North edge, west to east

   ===========  =========  ==========  =====  =======================
   From x (um)  To x (um)  Pitch (um)  Layer  Pins
   ===========  =========  ==========  =====  =======================
   116.892      125.916    0.192       M5     ``mesh_req_addr[0:47]``
   126.108      126.684    0.192       M5     ``mesh_req_op[0:3]``
   126.876      128.220    0.192       M5     ``mesh_req_id[0:7]``
   128.412      128.412                M5     ``mesh_req_valid``
   128.604      128.604                M5     ``mesh_req_ready``
   129.564      129.564                M5     ``clk``
   129.756      129.756                M5     ``rst_n``
   130.716      130.716                M5     ``mesh_rsp_valid``
   130.908      130.908                M5     ``mesh_rsp_ready``
   131.100      135.516    0.192       M5     ``mesh_rsp_data[0:23]``
   ===========  =========  ==========  =====  =======================

.. table:: South edge, west to east

   ===========  =========  ==========  =====  =====================
   From x (um)  To x (um)  Pitch (um)  Layer  Pins
   ===========  =========  ==========  =====  =====================
   108.540      108.540                M5     ``dc_cmd_valid``
   108.780      108.780                M5     ``dc_cmd_ready``
   109.020      124.140    0.240       M5     ``dc_cmd_data[0:63]``
   125.100      125.100                M5     ``dc_cpl_valid``
   125.340      125.340                M5     ``dc_cpl_ready``
   125.580      129.180    0.240       M5     ``dc_cpl_data[0:15]``
   130.140      130.140                M5     ``mc_cmd_valid``
   130.380      130.380                M5     ``mc_cmd_ready``
   130.620      145.740    0.240       M5     ``mc_cmd_data[0:63]``
   146.700      146.700                M5     ``mc_cpl_valid``
   146.940      146.940                M5     ``mc_cpl_ready``
   147.180      150.780    0.240       M5     ``mc_cpl_data[0:15]``
   ===========  =========  ==========  =====  =====================

.. table:: West edge, north to south

   ===========  =========  ==========  =====  ======================
   From y (um)  To y (um)  Pitch (um)  Layer  Pins
   ===========  =========  ==========  =====  ======================
   175.308      175.308                M4     ``s_axi_awvalid``
   175.116      175.116                M4     ``s_axi_awready``
   174.924      172.812    0.192       M4     ``s_axi_awaddr[0:11]``
   172.620      172.620                M4     ``s_axi_wvalid``
   172.428      172.428                M4     ``s_axi_wready``
   172.236      166.284    0.192       M4     ``s_axi_wdata[0:31]``
   166.092      165.516    0.192       M4     ``s_axi_wstrb[0:3]``
   165.324      165.324                M4     ``s_axi_bvalid``
   165.132      165.132                M4     ``s_axi_bready``
   164.940      164.748    0.192       M4     ``s_axi_bresp[0:1]``
   164.556      164.556                M4     ``axi_clk``
   164.364      164.364                M4     ``axi_rst_n``
   164.172      164.172                M4     ``s_axi_arvalid``
   163.980      163.980                M4     ``s_axi_arready``
   163.788      161.676    0.192       M4     ``s_axi_araddr[0:11]``
   161.484      161.484                M4     ``s_axi_rvalid``
   161.292      161.292                M4     ``s_axi_rready``
   161.100      155.148    0.192       M4     ``s_axi_rdata[0:31]``
   154.956      154.764    0.192       M4     ``s_axi_rresp[0:1]``
   153.804      153.804                M4     ``mbist_en``
   153.612      153.612                M4     ``mbist_start``
   153.420      153.420                M4     ``mbist_done``
   153.228      153.228                M4     ``mbist_fail``
   93.420       93.420                 M4     ``scan_mode``
   93.228       93.228                 M4     ``scan_en``
   93.036       88.620     0.192       M4     ``scan_in[0:23]``
   88.428       84.012     0.192       M4     ``scan_out[0:23]``
   ===========  =========  ==========  =====  ======================

.. table:: Supply pins, vertical straps

   =======  =====  ==========  ======  ============  ===========  ==========  ================
   Net      Layer  Width (um)  Straps  First x (um)  Last x (um)  Pitch (um)  y (um)
   =======  =====  ==========  ======  ============  ===========  ==========  ================
   ``VDD``  M9     1.600       11      22.680        238.680      21.600      1.071 to 176.319
   ``VSS``  M9     1.600       11      11.880        227.880      21.600      1.071 to 176.319
   =======  =====  ==========  ======  ============  ===========  ==========  ================
