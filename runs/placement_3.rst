Placement with the stage-5 lookahead copy
=========================================

Run 2 left the tap-fetch decision paths with no margin. Their first 5 ns were the lookahead bits of the
coordinate units travelling through buffer chains to both caches of a camera. This run (commit cd7b71d)
adds a register copy of the lookahead point in each cache at stage 5, kept apart from its twin in
synthesis, so the decision starts from local registers. The latency L grows from 13 to 14 cycles and the
lookahead D from 6 to 7. The envelope sweep and the bench were repeated first and pass.

==========================  ==============  ==============
item                        run 2           run 3
==========================  ==============  ==============
synthesized cells           70,693          72,332
core (um)                   3028.32 x 1890  3040.80 x 1898
placed cells                83,745          85,885
flops                       8,160           8,613
WNS at the slow corner      -0.189 ns       -0.081 ns
TNS                         -1.0 ns         -0.605 ns
worst 100 um tile           not measured    0.631 (west)
==========================  ==============  ==============

The worst path is now inside one cache, from its local copy to a tag register::

    Startpoint: u_tap_right.u_even.half_row0[4]$_DFF_PN0_
    Endpoint: u_tap_right.u_even.tag_word[45]$_DFFE_PN0P_
                                        11.133   data arrival time
                                        -0.081   slack (VIOLATED)

The floorplan check first failed on local density, at 0.631 in the west channel and 0.617 in the centre
against 0.60. That limit had allowed 15% of growth after placement for the clock tree and for timing
repair, but setup repair now runs inside the placement stage. The limit was derived again for the growth
that is left (0.65, see the specification, section Floorplan), and the check passes. The 7% that it
allows for the tree and hold repair is an estimate until a clock tree run measures it.

Not checked: hold, mode ``shift`` timing, the clock tree, routing. The cloning stage was run on the
run-2 database only (287 flops over 24 loads, 1178 clones), and its result fails the 0.65 density limit
in the west channel and the centre, which is open.
