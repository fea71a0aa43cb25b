First full-size placement
=========================

This run took the complete RTL through ORFS synthesis and the project's stages up to detailed placement
(``make place-detail``, commit 7729e62 for the flow, RTL as of the control and tap-fetch commits before
it). It decided two things, the outline and the need to restructure the tap-fetch request path.

Results
-------

==========================================  ==========================================
item                                        figure
==========================================  ==========================================
synthesized cells, ABC buffers removed      71,465 and 5 macros, 0.983 mm2
core                                        3031.68 x 1893.78 um, utilization 0.541
placed cells                                85,020 (12,513 buffers, 8,334 flops)
placed area                                 58% of the core
scan chains                                 8 chains of 1041 or 1042 flops
local density (100 um tiles)                west 0.559, centre 0.546, east 0.510
setup at the slow corner, before repair     WNS -16.655 ns, TNS -20,234 ns
hold, before repair                         -0.65 ns slow, -0.27 ns fast (SRAM A_DIN)
global placement overflow                   22% of tiles at the last report
==========================================  ==========================================

The worst path runs from the stage-4 lookahead registers through the tag compare, the serial slot
allocation and the queue insertion of ``rect_tap_cache`` into the port and tag registers::

    Startpoint: u_coord_right1.look_valid$_DFF_PN0_
    ...
                                       25.007   data arrival time
                                       10.981   data required time
                                      -14.027   slack (VIOLATED)

The longest, from ``u_line.tap_flush`` to the write buffer of ``rect_tap_fetch``, has 27.7 ns of logic,
because the write decision waits for the read decision of both caches.

Diagnosis and fix
-----------------

- The tap fetch is about 15,000 cells a camera against the plan's 6,500, and the coordinate and filter
  units are about twice their estimates. The cell area sets the core at 3031.68 x 1893.78 um instead of
  the plan's 2860 x 1790 um.
- The request decision was written as loops that synthesize into chains. It is being rewritten as
  parallel logic with the same cycle behaviour, so the cycle model and the envelope sweep stay valid.
- Flat synthesis merged the equal stage-2 registers of the four coordinate units, so one register drove
  all lanes. Each unit now keeps its own copy.

Not checked in this run: timing repair, the shift mode, routing.
