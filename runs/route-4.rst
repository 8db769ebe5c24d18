route-4: one-cut vias to the SRAM supply pins
=============================================

The flow ran again from the floorplan with the SRAM grid's stacked vias built with one cut (route-3's finding).
Each via's Metal5 pad over a macro is now 1.26 um tall instead of 2.81 um, and the global router's Metal5 resources rose from 746,872 to 771,317.

.. code-block:: text

   after the clock tree and its repair   setup +0.078 ns (placement parasitics), 830 hold buffers
   global route                          overflow 0; worst setup slack +0.14 ns, no hold violation
   antenna repair at global route        449 violations, 2 left
   detailed route, first pass            13,991 violations, 199 at iteration 3, 1 from iteration 35 to 64
   antenna repair after it               15 violations, repaired; the next pass fell to 9 in 6 iterations

The first pass held its last violation, a Metal5 short between two signal nets over B0, from iteration 35 to the end, and the second pass went the same way (excerpts/route-4_drt.txt).
At about 1.5 minutes an iteration each pass would have run an hour for one or two markers, so the run was stopped.
The detailed router now ends after 20 iterations and two antenna rounds, and the eco stage removes the wires of every net that the router's last report names and routes them again.

With that bound the detailed route ran again from the same global route: the first pass ended at 8 violations after 20 iterations, antenna repair found 15 violations and fixed them, and the pass after it ended at 14; the antenna check then found none.
Extracted with the flow's rules, the routed block met setup at the slow corner and hold at the fast corner before any ECO, but broke five slew limits (the worst 3.48 ns against 2.51 ns, on a net to two inferred clock gates that also carries an antenna diode, and three SRAM inputs at up to 0.74 ns against 0.60 ns) and five fanout limits (9 to 11 loads on buffers that placement repair had inserted).
The eco stage repairs both and reroutes the 11 nets of the router's last report (runs/eco-1.rst).
