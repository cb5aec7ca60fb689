.. Generated file: the pin order along each edge, from the floorplan's pin report and the placed DEF.
.. Written by make pin-order, which runs python3 scripts/pin_order.py --pins build/flow/floorplan/pins.rpt --floorplan build/flow/floorplan/floorplan.rpt --def build/flow/place/europa_tag.def --rtl rtl --out-dir doc/generated
.. Do not edit it by hand. make pin-order-check fails when it differs from the layout.

The north edge has 90 pins on M5, 0.024 x 0.084 um each, with centres at y = 177.348 um, from x = 124.620 to 134.700 um.

The south edge has 168 pins on M5, 0.024 x 0.084 um each, with centres at y = 0.042 um, from x = 104.940 to 154.380 um.

The west edge has 162 pins on M4, 0.084 x 0.024 um each, with centres at x = 0.042 um, from y = 175.308 to 2.028 um.

.. table:: Extent of each port along its edge

   =======================  =====  =====  ====  =========  =======
   Port                     Edge   Layer  Pins  From (um)  To (um)
   =======================  =====  =====  ====  =========  =======
   ``mesh_req_addr[47:0]``  north  M5     48    124.620    134.700
   ``mesh_req_id[7:0]``     north  M5     8     126.348    134.028
   ``mesh_req_op[3:0]``     north  M5     4     126.540    128.556
   ``mesh_req_valid``       north  M5     1     126.732    126.732
   ``mesh_rsp_data[23:0]``  north  M5     24    126.828    132.204
   ``mesh_req_ready``       north  M5     1     128.652    128.652
   ``clk``                  north  M5     1     129.564    129.564
   ``rst_n``                north  M5     1     129.756    129.756
   ``mesh_rsp_ready``       north  M5     1     132.972    132.972
   ``mesh_rsp_valid``       north  M5     1     133.260    133.260
   ``dc_cpl_data[15:0]``    south  M5     16    104.940    108.972
   ``mc_cpl_data[15:0]``    south  M5     16    105.420    109.068
   ``dc_cpl_valid``         south  M5     1     105.900    105.900
   ``mc_cpl_valid``         south  M5     1     105.996    105.996
   ``mc_cmd_data[63:0]``    south  M5     64    106.092    153.324
   ``mc_cmd_ready``         south  M5     1     106.572    106.572
   ``mc_cmd_valid``         south  M5     1     106.668    106.668
   ``mc_cpl_ready``         south  M5     1     106.764    106.764
   ``dc_cmd_data[63:0]``    south  M5     64    106.860    154.380
   ``dc_cpl_ready``         south  M5     1     108.684    108.684
   ``dc_cmd_ready``         south  M5     1     153.036    153.036
   ``dc_cmd_valid``         south  M5     1     153.132    153.132
   ``scan_out[23:0]``       west   M4     24    175.308    173.100
   ``s_axi_wdata[31:0]``    west   M4     32    173.004    4.428
   ``mbist_done``           west   M4     1     155.628    155.628
   ``s_axi_rdata[31:0]``    west   M4     32    155.532    111.372
   ``mbist_start``          west   M4     1     155.340    155.340
   ``s_axi_wstrb[3:0]``     west   M4     4     155.244    142.860
   ``mbist_en``             west   M4     1     155.148    155.148
   ``axi_clk``              west   M4     1     131.628    131.628
   ``mbist_fail``           west   M4     1     127.404    127.404
   ``s_axi_rresp[1:0]``     west   M4     2     113.484    112.908
   ``s_axi_bresp[1:0]``     west   M4     2     112.140    111.948
   ``s_axi_bvalid``         west   M4     1     111.180    111.180
   ``s_axi_bready``         west   M4     1     110.412    110.412
   ``s_axi_rready``         west   M4     1     110.316    110.316
   ``s_axi_rvalid``         west   M4     1     110.220    110.220
   ``s_axi_arvalid``        west   M4     1     109.644    109.644
   ``s_axi_wvalid``         west   M4     1     109.452    109.452
   ``s_axi_wready``         west   M4     1     109.356    109.356
   ``s_axi_arready``        west   M4     1     109.260    109.260
   ``s_axi_araddr[11:0]``   west   M4     12    109.164    106.764
   ``s_axi_awaddr[11:0]``   west   M4     12    109.068    106.668
   ``s_axi_awready``        west   M4     1     107.532    107.532
   ``s_axi_awvalid``        west   M4     1     107.244    107.244
   ``axi_rst_n``            west   M4     1     106.572    106.572
   ``scan_mode``            west   M4     1     85.260     85.260
   ``scan_en``              west   M4     1     4.332      4.332
   ``scan_in[23:0]``        west   M4     24    4.236      2.028
   =======================  =====  =====  ====  =========  =======

.. table:: North edge, west to east

   ===========  =========  ==========  =====  ========================
   From x (um)  To x (um)  Pitch (um)  Layer  Pins
   ===========  =========  ==========  =====  ========================
   124.620      124.620                M5     ``mesh_req_addr[17]``
   124.716      124.908    0.096       M5     ``mesh_req_addr[21:23]``
   125.004      125.004                M5     ``mesh_req_addr[25]``
   125.100      125.196    0.096       M5     ``mesh_req_addr[27:28]``
   125.292      125.388    0.096       M5     ``mesh_req_addr[30:31]``
   125.484      125.484                M5     ``mesh_req_addr[18]``
   125.580      125.580                M5     ``mesh_req_addr[24]``
   125.676      125.676                M5     ``mesh_req_addr[29]``
   125.772      125.772                M5     ``mesh_req_addr[15]``
   125.868      125.868                M5     ``mesh_req_addr[32]``
   125.964      125.964                M5     ``mesh_req_addr[34]``
   126.060      126.060                M5     ``mesh_req_addr[36]``
   126.156      126.252    0.096       M5     ``mesh_req_addr[8:9]``
   126.348      126.348                M5     ``mesh_req_id[4]``
   126.444      126.444                M5     ``mesh_req_id[7]``
   126.540      126.540                M5     ``mesh_req_op[0]``
   126.636      126.636                M5     ``mesh_req_op[2]``
   126.732      126.732                M5     ``mesh_req_valid``
   126.828      126.828                M5     ``mesh_rsp_data[16]``
   126.924      126.924                M5     ``mesh_req_addr[19]``
   127.020      127.020                M5     ``mesh_req_op[3]``
   127.116      127.116                M5     ``mesh_rsp_data[17]``
   127.212      127.212                M5     ``mesh_req_addr[20]``
   127.308      127.788    0.096       M5     ``mesh_rsp_data[18:23]``
   127.884      127.884                M5     ``mesh_rsp_data[11]``
   127.980      127.980                M5     ``mesh_rsp_data[4]``
   128.076      128.076                M5     ``mesh_req_addr[16]``
   128.172      128.172                M5     ``mesh_req_addr[10]``
   128.268      128.268                M5     ``mesh_req_addr[33]``
   128.364      128.364                M5     ``mesh_req_addr[47]``
   128.460      128.460                M5     ``mesh_req_addr[35]``
   128.556      128.556                M5     ``mesh_req_op[1]``
   128.652      128.652                M5     ``mesh_req_ready``
   128.748      128.748                M5     ``mesh_rsp_data[10]``
   128.844      128.844                M5     ``mesh_rsp_data[7]``
   128.940      128.940                M5     ``mesh_rsp_data[9]``
   129.036      129.036                M5     ``mesh_rsp_data[15]``
   129.132      129.132                M5     ``mesh_req_addr[14]``
   129.228      129.228                M5     ``mesh_req_addr[6]``
   129.324      129.324                M5     ``mesh_req_addr[40]``
   129.420      129.420                M5     ``mesh_rsp_data[12]``
   129.516      129.516                M5     ``mesh_req_addr[7]``
   129.564      129.564                M5     ``clk``
   129.612      129.612                M5     ``mesh_req_id[2]``
   129.708      129.708                M5     ``mesh_req_addr[12]``
   129.756      129.756                M5     ``rst_n``
   129.804      129.804                M5     ``mesh_rsp_data[13]``
   129.900      129.900                M5     ``mesh_req_addr[5]``
   129.996      129.996                M5     ``mesh_rsp_data[14]``
   130.092      130.188    0.096       M5     ``mesh_req_addr[4:3]``
   130.380      130.380                M5     ``mesh_rsp_data[8]``
   130.572      130.572                M5     ``mesh_req_addr[11]``
   130.956      130.956                M5     ``mesh_rsp_data[6]``
   131.052      131.148    0.096       M5     ``mesh_req_addr[2:1]``
   131.244      131.244                M5     ``mesh_rsp_data[5]``
   131.340      131.340                M5     ``mesh_req_addr[0]``
   131.724      131.820    0.096       M5     ``mesh_rsp_data[1:2]``
   132.012      132.012                M5     ``mesh_rsp_data[3]``
   132.204      132.204                M5     ``mesh_rsp_data[0]``
   132.300      132.300                M5     ``mesh_req_addr[13]``
   132.972      132.972                M5     ``mesh_rsp_ready``
   133.260      133.260                M5     ``mesh_rsp_valid``
   133.356      133.452    0.096       M5     ``mesh_req_addr[45:46]``
   133.548      133.548                M5     ``mesh_req_id[0]``
   133.644      133.644                M5     ``mesh_req_addr[41]``
   133.740      133.740                M5     ``mesh_req_id[1]``
   133.836      133.836                M5     ``mesh_req_id[3]``
   133.932      134.028    0.096       M5     ``mesh_req_id[5:6]``
   134.124      134.316    0.096       M5     ``mesh_req_addr[44:42]``
   134.412      134.412                M5     ``mesh_req_addr[39]``
   134.508      134.508                M5     ``mesh_req_addr[26]``
   134.604      134.700    0.096       M5     ``mesh_req_addr[37:38]``
   ===========  =========  ==========  =====  ========================

.. table:: South edge, west to east

   ===========  =========  ==========  =====  ======================
   From x (um)  To x (um)  Pitch (um)  Layer  Pins
   ===========  =========  ==========  =====  ======================
   104.940      105.132    0.096       M5     ``dc_cpl_data[2:4]``
   105.228      105.324    0.096       M5     ``dc_cpl_data[0:1]``
   105.420      105.420                M5     ``mc_cpl_data[4]``
   105.516      105.612    0.096       M5     ``mc_cpl_data[2:3]``
   105.708      105.804    0.096       M5     ``mc_cpl_data[0:1]``
   105.900      105.900                M5     ``dc_cpl_valid``
   105.996      105.996                M5     ``mc_cpl_valid``
   106.092      106.188    0.096       M5     ``mc_cmd_data[3:4]``
   106.284      106.380    0.096       M5     ``mc_cmd_data[6:5]``
   106.476      106.476                M5     ``mc_cmd_data[7]``
   106.572      106.572                M5     ``mc_cmd_ready``
   106.668      106.668                M5     ``mc_cmd_valid``
   106.764      106.764                M5     ``mc_cpl_ready``
   106.860      106.860                M5     ``dc_cmd_data[7]``
   106.956      107.340    0.096       M5     ``dc_cpl_data[11:15]``
   107.436      107.820    0.096       M5     ``dc_cpl_data[5:9]``
   107.916      108.396    0.096       M5     ``mc_cpl_data[10:15]``
   108.492      108.588    0.096       M5     ``mc_cpl_data[5:6]``
   108.684      108.684                M5     ``dc_cpl_ready``
   108.780      108.876    0.096       M5     ``mc_cpl_data[8:9]``
   108.972      108.972                M5     ``dc_cpl_data[10]``
   109.068      109.068                M5     ``mc_cpl_data[7]``
   115.788      122.892    7.104       M5     ``dc_cmd_data[4:3]``
   125.292      125.292                M5     ``mc_cmd_data[32]``
   125.964      125.964                M5     ``mc_cmd_data[18]``
   126.156      126.156                M5     ``mc_cmd_data[31]``
   126.828      126.828                M5     ``mc_cmd_data[21]``
   128.460      128.460                M5     ``mc_cmd_data[19]``
   128.556      128.556                M5     ``mc_cmd_data[16]``
   129.900      129.900                M5     ``mc_cmd_data[30]``
   129.996      130.092    0.096       M5     ``mc_cmd_data[33:34]``
   130.284      130.284                M5     ``mc_cmd_data[20]``
   130.572      130.572                M5     ``mc_cmd_data[37]``
   131.244      131.244                M5     ``mc_cmd_data[35]``
   131.340      131.340                M5     ``mc_cmd_data[17]``
   132.876      132.876                M5     ``mc_cmd_data[36]``
   133.068      133.068                M5     ``mc_cmd_data[48]``
   133.164      133.164                M5     ``mc_cmd_data[27]``
   133.740      133.740                M5     ``mc_cmd_data[12]``
   134.508      134.508                M5     ``mc_cmd_data[15]``
   135.468      135.468                M5     ``mc_cmd_data[11]``
   136.812      136.812                M5     ``mc_cmd_data[46]``
   137.100      137.100                M5     ``mc_cmd_data[10]``
   137.772      137.772                M5     ``mc_cmd_data[47]``
   137.868      137.868                M5     ``mc_cmd_data[9]``
   138.540      138.540                M5     ``mc_cmd_data[25]``
   138.636      138.636                M5     ``mc_cmd_data[14]``
   138.732      138.732                M5     ``dc_cmd_data[17]``
   138.828      138.924    0.096       M5     ``mc_cmd_data[39:38]``
   139.020      139.020                M5     ``mc_cmd_data[13]``
   139.116      139.116                M5     ``mc_cmd_data[8]``
   139.212      139.212                M5     ``dc_cmd_data[19]``
   139.308      139.308                M5     ``mc_cmd_data[44]``
   139.404      139.404                M5     ``mc_cmd_data[24]``
   139.500      139.596    0.096       M5     ``dc_cmd_data[41:42]``
   139.692      139.692                M5     ``dc_cmd_data[22]``
   139.788      139.788                M5     ``mc_cmd_data[42]``
   139.884      139.884                M5     ``mc_cmd_data[29]``
   139.980      139.980                M5     ``dc_cmd_data[40]``
   140.076      140.076                M5     ``mc_cmd_data[0]``
   140.460      140.460                M5     ``dc_cmd_data[57]``
   140.844      140.844                M5     ``mc_cmd_data[28]``
   141.132      141.132                M5     ``dc_cmd_data[43]``
   141.228      141.324    0.096       M5     ``mc_cmd_data[23:22]``
   141.516      141.516                M5     ``mc_cmd_data[26]``
   141.996      141.996                M5     ``dc_cmd_data[20]``
   142.092      142.092                M5     ``mc_cmd_data[45]``
   142.188      142.188                M5     ``mc_cmd_data[43]``
   142.284      142.476    0.192       M5     ``mc_cmd_data[41:40]``
   142.668      142.668                M5     ``dc_cmd_data[56]``
   143.436      143.436                M5     ``dc_cmd_data[25]``
   143.532      143.532                M5     ``dc_cmd_data[5]``
   144.108      144.108                M5     ``dc_cmd_data[21]``
   144.204      144.204                M5     ``dc_cmd_data[6]``
   144.780      144.780                M5     ``dc_cmd_data[18]``
   145.068      145.068                M5     ``dc_cmd_data[38]``
   145.740      145.740                M5     ``dc_cmd_data[27]``
   146.508      146.508                M5     ``dc_cmd_data[44]``
   146.604      146.604                M5     ``dc_cmd_data[53]``
   147.372      147.372                M5     ``dc_cmd_data[58]``
   147.948      147.948                M5     ``dc_cmd_data[36]``
   148.428      148.428                M5     ``mc_cmd_data[56]``
   148.524      148.524                M5     ``dc_cmd_data[24]``
   149.004      149.004                M5     ``mc_cmd_data[58]``
   149.100      149.100                M5     ``dc_cmd_data[50]``
   149.196      149.196                M5     ``dc_cmd_data[31]``
   149.292      149.292                M5     ``dc_cmd_data[46]``
   149.388      149.388                M5     ``dc_cmd_data[26]``
   149.484      149.484                M5     ``dc_cmd_data[23]``
   149.580      149.580                M5     ``dc_cmd_data[29]``
   149.676      149.676                M5     ``mc_cmd_data[1]``
   149.772      149.772                M5     ``dc_cmd_data[52]``
   149.868      149.868                M5     ``mc_cmd_data[52]``
   149.964      149.964                M5     ``dc_cmd_data[37]``
   150.060      150.060                M5     ``dc_cmd_data[30]``
   150.156      150.156                M5     ``dc_cmd_data[32]``
   150.252      150.252                M5     ``mc_cmd_data[63]``
   150.348      150.348                M5     ``mc_cmd_data[50]``
   150.444      150.444                M5     ``dc_cmd_data[39]``
   150.540      150.540                M5     ``mc_cmd_data[53]``
   150.636      150.636                M5     ``dc_cmd_data[54]``
   150.732      150.732                M5     ``dc_cmd_data[0]``
   150.828      150.828                M5     ``mc_cmd_data[55]``
   150.924      150.924                M5     ``dc_cmd_data[16]``
   151.020      151.020                M5     ``mc_cmd_data[2]``
   151.116      151.212    0.096       M5     ``dc_cmd_data[33:34]``
   151.308      151.308                M5     ``dc_cmd_data[28]``
   151.404      151.404                M5     ``mc_cmd_data[61]``
   151.500      151.500                M5     ``dc_cmd_data[49]``
   151.596      151.596                M5     ``dc_cmd_data[12]``
   151.692      151.692                M5     ``dc_cmd_data[47]``
   151.788      151.788                M5     ``mc_cmd_data[62]``
   151.884      151.884                M5     ``mc_cmd_data[54]``
   151.980      151.980                M5     ``dc_cmd_data[55]``
   152.076      152.076                M5     ``dc_cmd_data[10]``
   152.172      152.172                M5     ``dc_cmd_data[8]``
   152.268      152.268                M5     ``mc_cmd_data[51]``
   152.364      152.364                M5     ``dc_cmd_data[51]``
   152.460      152.460                M5     ``dc_cmd_data[48]``
   152.556      152.556                M5     ``dc_cmd_data[13]``
   152.652      152.652                M5     ``mc_cmd_data[57]``
   152.748      152.748                M5     ``mc_cmd_data[60]``
   152.844      152.844                M5     ``dc_cmd_data[9]``
   152.940      152.940                M5     ``dc_cmd_data[15]``
   153.036      153.036                M5     ``dc_cmd_ready``
   153.132      153.132                M5     ``dc_cmd_valid``
   153.228      153.228                M5     ``mc_cmd_data[49]``
   153.324      153.324                M5     ``mc_cmd_data[59]``
   153.420      153.420                M5     ``dc_cmd_data[14]``
   153.516      153.612    0.096       M5     ``dc_cmd_data[1:2]``
   153.708      153.708                M5     ``dc_cmd_data[11]``
   153.804      153.804                M5     ``dc_cmd_data[35]``
   153.900      153.900                M5     ``dc_cmd_data[45]``
   153.996      154.092    0.096       M5     ``dc_cmd_data[61:62]``
   154.188      154.284    0.096       M5     ``dc_cmd_data[59:60]``
   154.380      154.380                M5     ``dc_cmd_data[63]``
   ===========  =========  ==========  =====  ======================

.. table:: West edge, north to south

   ===========  =========  ==========  =====  ======================
   From y (um)  To y (um)  Pitch (um)  Layer  Pins
   ===========  =========  ==========  =====  ======================
   175.308      175.212    0.096       M4     ``scan_out[4:3]``
   175.116      175.116                M4     ``scan_out[7]``
   175.020      175.020                M4     ``scan_out[23]``
   174.924      174.924                M4     ``scan_out[21]``
   174.828      174.828                M4     ``scan_out[1]``
   174.732      174.444    0.096       M4     ``scan_out[19:16]``
   174.348      174.348                M4     ``scan_out[2]``
   174.252      174.156    0.096       M4     ``scan_out[13:14]``
   174.060      174.060                M4     ``scan_out[12]``
   173.964      173.964                M4     ``scan_out[22]``
   173.868      173.868                M4     ``scan_out[10]``
   173.772      173.772                M4     ``scan_out[0]``
   173.676      173.676                M4     ``scan_out[5]``
   173.580      173.580                M4     ``scan_out[15]``
   173.484      173.484                M4     ``scan_out[20]``
   173.388      173.388                M4     ``scan_out[11]``
   173.292      173.196    0.096       M4     ``scan_out[8:9]``
   173.100      173.100                M4     ``scan_out[6]``
   173.004      172.716    0.096       M4     ``s_axi_wdata[18:21]``
   157.644      157.068    0.576       M4     ``s_axi_wdata[8:7]``
   156.876      156.876                M4     ``s_axi_wdata[0]``
   156.492      156.492                M4     ``s_axi_wdata[4]``
   156.108      156.108                M4     ``s_axi_wdata[9]``
   156.012      155.916    0.096       M4     ``s_axi_wdata[17:16]``
   155.628      155.628                M4     ``mbist_done``
   155.532      155.532                M4     ``s_axi_rdata[31]``
   155.436      155.436                M4     ``s_axi_rdata[7]``
   155.340      155.340                M4     ``mbist_start``
   155.244      155.244                M4     ``s_axi_wstrb[2]``
   155.148      155.148                M4     ``mbist_en``
   155.052      155.052                M4     ``s_axi_rdata[4]``
   154.956      154.956                M4     ``s_axi_rdata[6]``
   154.860      154.860                M4     ``s_axi_wdata[15]``
   154.764      154.764                M4     ``s_axi_rdata[5]``
   154.668      154.668                M4     ``s_axi_wdata[5]``
   154.380      154.380                M4     ``s_axi_rdata[16]``
   154.284      154.284                M4     ``s_axi_rdata[8]``
   154.188      154.188                M4     ``s_axi_wstrb[1]``
   154.092      154.092                M4     ``s_axi_rdata[15]``
   153.996      153.996                M4     ``s_axi_wdata[31]``
   153.900      153.900                M4     ``s_axi_rdata[17]``
   153.804      153.804                M4     ``s_axi_wstrb[3]``
   153.612      153.612                M4     ``s_axi_rdata[13]``
   153.516      153.516                M4     ``s_axi_wdata[11]``
   153.228      153.228                M4     ``s_axi_rdata[2]``
   153.132      153.036    0.096       M4     ``s_axi_wdata[12:13]``
   152.940      152.940                M4     ``s_axi_rdata[20]``
   152.844      152.844                M4     ``s_axi_wdata[10]``
   152.748      152.748                M4     ``s_axi_rdata[3]``
   152.652      152.556    0.096       M4     ``s_axi_rdata[12:11]``
   152.268      152.268                M4     ``s_axi_rdata[9]``
   152.172      152.172                M4     ``s_axi_wdata[14]``
   152.076      152.076                M4     ``s_axi_rdata[18]``
   151.596      151.596                M4     ``s_axi_wdata[1]``
   151.404      151.404                M4     ``s_axi_wdata[3]``
   150.636      150.636                M4     ``s_axi_wdata[6]``
   150.060      150.060                M4     ``s_axi_rdata[14]``
   142.860      142.860                M4     ``s_axi_wstrb[0]``
   134.316      134.316                M4     ``s_axi_rdata[10]``
   133.932      133.932                M4     ``s_axi_rdata[1]``
   131.628      131.628                M4     ``axi_clk``
   127.404      127.404                M4     ``mbist_fail``
   124.716      124.716                M4     ``s_axi_rdata[26]``
   121.356      121.356                M4     ``s_axi_rdata[0]``
   120.684      120.684                M4     ``s_axi_rdata[27]``
   119.820      119.820                M4     ``s_axi_rdata[22]``
   119.052      119.052                M4     ``s_axi_rdata[30]``
   118.188      117.324    0.864       M4     ``s_axi_rdata[24:23]``
   116.556      116.556                M4     ``s_axi_rdata[21]``
   115.692      115.692                M4     ``s_axi_rdata[25]``
   114.924      114.060    0.864       M4     ``s_axi_rdata[29:28]``
   113.484      112.908    0.576       M4     ``s_axi_rresp[0:1]``
   112.140      111.948    0.192       M4     ``s_axi_bresp[0:1]``
   111.372      111.372                M4     ``s_axi_rdata[19]``
   111.180      111.180                M4     ``s_axi_bvalid``
   110.412      110.412                M4     ``s_axi_bready``
   110.316      110.316                M4     ``s_axi_rready``
   110.220      110.220                M4     ``s_axi_rvalid``
   109.644      109.644                M4     ``s_axi_arvalid``
   109.452      109.452                M4     ``s_axi_wvalid``
   109.356      109.356                M4     ``s_axi_wready``
   109.260      109.260                M4     ``s_axi_arready``
   109.164      109.164                M4     ``s_axi_araddr[5]``
   109.068      109.068                M4     ``s_axi_awaddr[5]``
   108.972      108.972                M4     ``s_axi_araddr[4]``
   108.876      108.876                M4     ``s_axi_awaddr[4]``
   108.780      108.780                M4     ``s_axi_araddr[7]``
   108.684      108.684                M4     ``s_axi_araddr[3]``
   108.588      108.588                M4     ``s_axi_awaddr[7]``
   108.492      108.492                M4     ``s_axi_awaddr[3]``
   108.396      108.396                M4     ``s_axi_araddr[2]``
   108.300      108.300                M4     ``s_axi_awaddr[2]``
   108.204      108.204                M4     ``s_axi_wdata[2]``
   108.108      108.108                M4     ``s_axi_araddr[1]``
   108.012      108.012                M4     ``s_axi_awaddr[1]``
   107.916      107.916                M4     ``s_axi_araddr[6]``
   107.820      107.820                M4     ``s_axi_awaddr[6]``
   107.724      107.724                M4     ``s_axi_araddr[11]``
   107.628      107.628                M4     ``s_axi_awaddr[11]``
   107.532      107.532                M4     ``s_axi_awready``
   107.436      107.436                M4     ``s_axi_araddr[10]``
   107.340      107.340                M4     ``s_axi_awaddr[10]``
   107.244      107.244                M4     ``s_axi_awvalid``
   107.148      107.148                M4     ``s_axi_araddr[8]``
   107.052      107.052                M4     ``s_axi_awaddr[8]``
   106.956      106.956                M4     ``s_axi_araddr[0]``
   106.860      106.860                M4     ``s_axi_awaddr[0]``
   106.764      106.764                M4     ``s_axi_araddr[9]``
   106.668      106.668                M4     ``s_axi_awaddr[9]``
   106.572      106.572                M4     ``axi_rst_n``
   85.260       85.260                 M4     ``scan_mode``
   5.196        4.428      0.096       M4     ``s_axi_wdata[22:30]``
   4.332        4.332                  M4     ``scan_en``
   4.236        4.236                  M4     ``scan_in[0]``
   4.140        3.276      0.096       M4     ``scan_in[10:19]``
   3.180        3.180                  M4     ``scan_in[1]``
   3.084        2.796      0.096       M4     ``scan_in[20:23]``
   2.700        2.028      0.096       M4     ``scan_in[2:9]``
   ===========  =========  ==========  =====  ======================

.. table:: Supply pins, vertical straps

   =======  =====  ==========  ======  ============  ===========  ==========  ================
   Net      Layer  Width (um)  Straps  First x (um)  Last x (um)  Pitch (um)  y (um)
   =======  =====  ==========  ======  ============  ===========  ==========  ================
   ``VDD``  M9     1.600       11      22.680        238.680      21.600      1.071 to 176.319
   ``VSS``  M9     1.600       11      11.880        227.880      21.600      1.071 to 176.319
   =======  =====  ==========  ======  ============  ===========  ==========  ================
