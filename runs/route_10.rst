One make signoff from a clean checkout
======================================

Run 10 is commit fb719cd, the frozen RTL (f32a34d) with the outline fixed in the flow settings. It was
built from a fresh clone with an empty build folder by one command, ``make signoff SIGNOFF_JOBS=10``,
at the pinned 4 threads for the stages and 8 for routing and the ECO rounds. That command ran synthesis,
every flow stage to the GDS, the three timing views, the full ``signoff run`` (both modes, every
corner) and every own check, and ended with exit status 0 after 1 h 52 min:

============================================  ==========
step                                          minutes
============================================  ==========
synthesis to detailed placement and cloning   5
clock tree, repair, global route              6
detailed route and fill                       17
two ECO rounds, each rerouted and extracted   42
facing-cut reroute                            7
final stage and the three timing views        7
full ``signoff run`` (-j 10)                  23
own checks                                    4
============================================  ==========

Fixed outline
-------------

The floorplan stage now takes the die and the core from ``flow/common.tcl`` and reports what it gets::

    [INFO IFP-0101] Core BBox: ( 10.080 11.340 ) ( 2865.120 1799.280 ) um
    Synthesized cells 45835, cell area 639770 um2, macro area 2116637 um2
    Core 2855.04 x 1787.94 um, utilization 0.540

Every stage database from the floorplan to ``6_final.odb`` is byte-identical to run 9's (``cmp``), and
so are the final DEF, netlist and SDC, the abstract LEF and the three Liberty views. The SPEF files
differ only in their ``*DATE`` line. The floorplan check holds the die to the fixed figures::

    die            PASS  die 2875.20 x 1810.62 um, core (10.08 11.34) (2865.12 1799.28), fixed die 2875.20 x 1810.62 um
    placed-die     PASS  die 2875.20 x 1810.62 um in the placed database

The two GDS files are not byte-identical, because the stream writer puts the time of writing into
the library header and into each of the 214 structure headers:

==========  ====================================================================
GDS         sha256
==========  ====================================================================
run 9       376c6c593199fb12134fd242a9c6fe9f87a5c575eae026466663ef8966b411ba
run 10      aa260afa646ff8ac2e7dfccd9d3dadb2e4915ac877ea86176a03199a78e3330e
==========  ====================================================================

They differ in 1,290 bytes, all of them in those date fields. Read record by record with the date
fields left out, both give the same sha256 (75e6495c...). Because the files differ, ``make drc-extra``
ran the kit's extra rules again on run 10's GDS, alongside the sign-off run (see Sign-off).

Before and after
----------------

Of the 83 figures in the two sign-off reports, only the RTL simulation time differs:

==========================================  ==================  ==================
figure (``signoff run``)                    run 9               run 10
==========================================  ==================  ==================
setup, slow, func                           +0.147 ns           +0.147 ns
hold, fast / typical / slow, func           +0.049 / +0.143 /   +0.049 / +0.143 /
                                            +0.257 ns           +0.257 ns
setup, slow, shift                          +14.60 ns           +14.60 ns
placed cells                                59,809              59,809
cell area                                   0.931 mm2           0.931 mm2
wire length, vias                           3.486 m, 433,852    3.486 m, 433,852
LVS shorts, opens                           0, 0                0, 0
router violations                           0                   0
IR drop, VDD and VSS                        0.059%              0.059%
power (workload, typical)                   36.1 mW             36.1 mW
RTL simulation                              13.4 s              13.7 s
==========================================  ==================  ==================

The shift setup row first read +17.79 ns, a figure that is in neither report. Run 10's report gives
``setup_slack_shift_slow_1p08V_125C_ns`` = 14.596, and the row now shows it.

The ``record`` check compared 17 figures with ``runs/signoff.csv`` and passed. The own checks give run
9's figures: worst fanout 24, chains of 727 and 728 flops, worst stage 3-4 right1 at 9.363 ns of
10.584, worst 100 um tile 0.597.

Worst paths
-----------

Setup at the slow corner is a tag compare inside the left even cache, from the stage 5 row copy to a
tag register. The copy's bit drives three fanout buffers before the compare::

    Startpoint: u_tap_left.u_even.half_row1[2]$_DFF_PN0_
    Endpoint: u_tap_left.u_even.tag_word[14]$_DFFE_PN0P_
         2   15.5469    0.1241    0.3777    3.8885 ^ u_tap_left.u_even.half_row1[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
         7  103.9406    0.6600    0.5911    4.4797 ^ fanout4346/X (sg13g2_buf_1)
         5   51.1214    0.3318    0.5342    5.0139 ^ fanout4345/X (sg13g2_buf_1)
         8   84.5599    0.5357    0.5917    5.6056 ^ fanout4344/X (sg13g2_buf_1)
                                           14.3050   data arrival time
                                           14.4516   data required time
                                            0.1466   slack (MET)

Hold at the fast corner is a scan link, from a mesh fetch register to the scan input of the next
flop of its chain, a pin-edge register of the mesh macro::

    Startpoint: u_mesh_fetch.v_right_dx0[0]$_DFFE_PN0P_
    Endpoint: u_mesh.rd_data[17]$_DFFE_PN0P_
         5   41.6409    0.0945    0.1846    1.5623 v u_mesh_fetch.v_right_dx0[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                        0.0947    0.0035    1.5658 v u_mesh.rd_data[17]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                            1.5169   data required time
                                            0.0489   slack (MET)

Cell growth
-----------

``make cell-growth`` on run 10's stage databases (the specification gives the same table)::

    cause            cells  stages
    synthesized      91562  1_synth
    abc buffers     -45683  2_1_floorplan -45683
    dead logic         -44  2_1_floorplan -44
    tie cells        +1042  2_1_floorplan 1050, 3_2_scan_stitch -8
    port buffers       +76  3_1_place_global 60, 3_2_scan_stitch 16
    timing repair    +6935  3_3_place_detail 6929, 4_2_cts_repair -2, 5_1_grt 8
    clones            +553  3_4_clone 553
    clock tree       +1754  4_1_cts 1754
    hold buffers     +1478  4_2_cts_repair 832, 5_1_grt 179, 5_4_eco 424, 5_5_eco 43
    antenna           +111  5_1_grt 45, 5_2_route 25, 5_4_eco 31, 5_5_eco 10
    eco buffers      +2025  5_4_eco 2025
    placed           59809  6_final

    CELL GROWTH PASS

Sign-off
--------

.. include:: route_10_signoff.txt
   :literal:

A run with ``--record`` on the same database (SIGNOFF PASS, 29 checks) wrote ``runs/signoff.csv``
again, with the same content as run 9's. ``signoff run --release`` on the same database then passed
with ``signoff/pending`` empty. A release of over 10,000 cells leaves the extra DRC rules out, as the
full run does:

.. include:: route_10_release.txt
   :literal:

``make drc-extra`` on run 10's GDS (``signoff run --only drc`` with the kit's extra rules, 4 jobs)
started when the GDS was written, alongside the sign-off runs, and ended with the session before its
latch-up partition finished. It was started again on the same GDS with run 11 and passed with every
partition clean in 14,515 s (see ``route_11.rst``).

Pictures
--------

The routed layout (``scripts/layout_picture.tcl``, Metal2 to Metal5 and the grid) is the same picture
as run 9's.

.. image:: route_10.png

The placed cells by unit (``scripts/unit_picture.tcl`` on the final database, fill in grey). Registers
and macros carry their unit in their names. Every other cell takes the unit of a cell that it drives,
so a repair or hold buffer is drawn with the unit it feeds, and the clock tree stays plain.

=============  ====================================================================
colour         unit
=============  ====================================================================
green          pin-edge registers of the four band macros (``rect_band_ram``)
yellow         left tap fetch
cyan           right tap fetch
magenta        the four filters
red            the four coordinate lanes
dark green     mesh fetch and the mesh macro's registers
purple         input, configuration, line control, clock gates, reset
blue           output
=============  ====================================================================

The mean register positions in the final database place each unit. The pin-edge registers lie
along their macros' pin edges (y = 1,128 um for the north macros, 626 to 637 um for the south ones).
The left camera's two caches sit at the channel mouths beside their macros (x = 648 and 2,170 um, y
about 1,010 um), the right camera's in the centre just above the south macros' pin edges (x = 1,086
and 1,736 um, y about 600 um), and each camera's tap select lies between its two caches (x = 1,534 um,
y = 1,037 um for the left, x = 1,396 um, y = 668 um for the right). The coordinate lanes ring the mesh
fetch under the mesh macro. The filter registers and the output are in the east channel (x = 1,986 to
2,625 um), so in the filter stage the right camera's taps cross from the south half of the centre to
the east channel. That stage is 11-12 of the stage table, at 7.963 ns of 10.584.

.. image:: units_10.png
