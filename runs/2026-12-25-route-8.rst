Route-8a: global routing of the second pass, stopped in repair
================================================================

Run route-8a took the clock-tree and shift-hold database of cts-8
(``4_hold.odb`` of the frozen netlist at commit cd0190c) into the routing
stage at 8 threads. It was stopped by hand after 90 minutes in
``repair_design``, before detailed routing, and its database was not kept.
The figures below are the stage's own log lines and reports, read while it
ran.

What the stage did before global routing
----------------------------------------

- 311 SRAM inputs whose driver stood more than 100 um away got a buf_6
  beside the pin (finding F7 of the review of the first pass), so that the
  long met4 run ends on the buffer's gate and only a stub reaches the macro.
- 350 clock nets that reach no register or macro (legs, branches, taps and
  their pads) got the ``clock_trunk`` rule, double width and spacing on met3
  and met4 only.

Global routing
--------------

The router reached no overflow after 26 extra congestion iterations (route-6
needed 82 on the first pass). It reported GRT-0273 on some of the trunk
nets: where a branch had to pass a crowded edge it gave up the rule on that
net and routed it at default width. Which nets lost the rule is read from
the routed database of the next run, with the clock script, and stands as
an open item of finding F2.

Timing on global-route parasitics, before repair, at the slow corner in
func: WNS -1.57 ns, TNS -185.23 ns; hold at the fast corner -0.13 ns.

Why it was stopped
------------------

``repair_design`` ran with a slew margin of 30% and a capacitance margin of
20%. Each net that it changes after global routing is routed again, and it
had not finished after 90 minutes, against about 55 minutes for the whole
repair and antenna step of route-6. The margins were taken out of the
routing stage (commit 0b5a64f); the ECO stages, which repair design on the
extracted routed database with the diodes in place, keep the electrical
repair at the routed parasitics.

What follows
------------

Route-8 repeated the stage without the margins and ended with the session
before its repair had finished. Route-9 and route-10 (run record Route-9 and
route-10) repeat it on the rebuilt database of cts-9.
