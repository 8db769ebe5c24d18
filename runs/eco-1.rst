eco-1: first ECO on the routed block (not applied)
=================================================

The eco stage read the routed block of route-4, extracted it with the flow's rules and found setup met at the slow corner (worst slack +0.254 ns), hold missed at the fast corner (worst slack -0.242 ns; the repair counted 43 endpoints under its 0.03 ns margin), 16 slew, capacitance and fanout violations, and 11 signal nets in the detailed router's last report.
Its repair resized 3 cells, inserted 6 buffers for the slew and fanout limits and 43 hold buffers to reach the 0.03 ns hold margin, legalized them with every other cell locked, removed the wires of the 120 nets whose pins had changed and of the 11 reported nets, and routed globally again.

The detailed router then stopped at its first iteration (excerpts/eco-1.txt):

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2374.56, 302.4) end=(2354.4, 302.82), layer Metal3 on net ring_out_data[0]

A second attempt that also removed the wires of every port net stopped the same way on 34 nets, each with one end on an SRAM pin edge or a port and the other in the core.
The cause is not found yet.
Until it is, ECO_APPLY = 0 in flow/flow.mk makes the stage report the extracted block and pass it on unchanged, so the final block carries the router's remaining violations, the hold misses and the slew and fanout violations into sign-off, where they are listed in signoff/pending.
The report figures of these attempts also printed the worst slack in seconds as 0.000 ns; the stage now prints it in nanoseconds.
