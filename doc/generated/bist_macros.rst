.. Generated file: the MBIST_FAIL bit of each macro, from the RTL and the floorplan's macro report.
.. Written by make pin-order, which runs python3 scripts/pin_order.py --pins build/flow/floorplan/pins.rpt --floorplan build/flow/floorplan/floorplan.rpt --def build/flow/place/europa_tag.def --rtl rtl --out-dir doc/generated
.. Do not edit it by hand. make pin-order-check fails when it differs from the layout.

.. table:: MBIST_FAIL bits and their macros

   ===  =====================================  ====  ===  =======  ===========  ================  ================
   Bit  Instance                               Bank  Row  Size     Orientation  Lower left (um)   Upper right (um)
   ===  =====================================  ====  ===  =======  ===========  ================  ================
   0    ``g_bank[0].g_row[0].u_row.u_ram128``  0     0    256x128  R0           86.160, 25.392    102.880, 109.392
   1    ``g_bank[0].g_row[0].u_row.u_ram64``   0     0    256x64   R0           86.160, 109.920   102.880, 151.920
   2    ``g_bank[0].g_row[1].u_row.u_ram128``  0     1    256x128  MY           57.440, 25.392    74.160, 109.392
   3    ``g_bank[0].g_row[1].u_row.u_ram64``   0     1    256x64   MY           57.440, 109.920   74.160, 151.920
   4    ``g_bank[0].g_row[2].u_row.u_ram128``  0     2    256x128  R0           40.720, 25.392    57.440, 109.392
   5    ``g_bank[0].g_row[2].u_row.u_ram64``   0     2    256x64   R0           40.720, 109.920   57.440, 151.920
   6    ``g_bank[0].g_row[3].u_row.u_ram128``  0     3    256x128  MY           12.000, 25.392    28.720, 109.392
   7    ``g_bank[0].g_row[3].u_row.u_ram64``   0     3    256x64   MY           12.000, 109.920   28.720, 151.920
   8    ``g_bank[1].g_row[0].u_row.u_ram128``  1     0    256x128  MY           156.440, 25.392   173.160, 109.392
   9    ``g_bank[1].g_row[0].u_row.u_ram64``   1     0    256x64   MY           156.440, 109.920  173.160, 151.920
   10   ``g_bank[1].g_row[1].u_row.u_ram128``  1     1    256x128  R0           185.160, 25.392   201.880, 109.392
   11   ``g_bank[1].g_row[1].u_row.u_ram64``   1     1    256x64   R0           185.160, 109.920  201.880, 151.920
   12   ``g_bank[1].g_row[2].u_row.u_ram128``  1     2    256x128  MY           201.880, 25.392   218.600, 109.392
   13   ``g_bank[1].g_row[2].u_row.u_ram64``   1     2    256x64   MY           201.880, 109.920  218.600, 151.920
   14   ``g_bank[1].g_row[3].u_row.u_ram128``  1     3    256x128  R0           230.600, 25.392   247.320, 109.392
   15   ``g_bank[1].g_row[3].u_row.u_ram64``   1     3    256x64   R0           230.600, 109.920  247.320, 151.920
   ===  =====================================  ====  ===  =======  ===========  ================  ================
