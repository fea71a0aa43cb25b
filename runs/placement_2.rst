Placement with setup repair
===========================

This run followed the rewrite of the tap-fetch request logic (commit 3a223b0). The cycle behaviour is
unchanged, so the cycle model and the envelope sweep still hold. The placement stage now runs
``repair_timing -setup`` on ideal clocks after ``repair_design``.

==========================  ==============  ==============
item                        run 1           run 2
==========================  ==============  ==============
synthesized cells           71,465          70,693
core                        3031.68 x       3028.32 x
                            1893.78 um      1890.00 um
placed cells                85,020          83,745
buffers and inverters       12,513 buffers  18,969
WNS at the slow corner      -16.655 ns      -0.189 ns
TNS                         -20,234 ns      -1.0 ns
==========================  ==============  ==============

The setup repair found 1178 violating endpoints and closed all but a few. The worst path left is inside
the tap fetch, from a lookahead register to the write-buffer head pointer::

    Startpoint: u_coord_left1.look_xb[7]$_DFFE_PN0P_
    Endpoint: u_tap_left.head_odd$_DFFE_PN0P_
                                        11.217   data arrival time
                                        -0.189   slack (VIOLATED)

The remaining miss is within the 5% of the period (0.59 ns) that is allowed at placement. The run
leaves no margin for the 90% stage rule after routing, which is why one more register stage in the
request path is being evaluated. Not checked here: hold, the shift mode, the clock tree, routing.
