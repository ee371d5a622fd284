C1: clock trees on the placement of P5
======================================

C1 built the clock trees on the placed layout of P5 (commit 089233f) with ``make cts``, sourced the SDC again with the tree built, and repaired setup at the slow corner and hold at the fast corner in both modes. It took about a minute and a half on six threads.

::

   Clock tree: 24 SRAM clock pins set aside
   Clock tree: core_clk delayed by 2 buffers behind its port, register mean 2.277 ns
   Clock tree: rx_clk delayed by 8 buffers behind its port, register mean 2.141 ns
   Clock tree: SRAM clock pins 0.954 to 1.059 ns ahead of the register mean, aim 1.00 ns, 87 delay buffers
   Clock tree: 1374 trunk nets on Metal4-Metal5 at 2 times width and spacing
   Clock tree: func_slow  setup   0.034 ns (total     0.00), hold   0.177 ns
   Clock tree: shift_slow setup   2.843 ns (total     0.00), hold   0.177 ns
   Clock tree: func_fast  setup   1.522 ns (total     0.00), hold   0.098 ns
   Clock tree: shift_fast setup   4.865 ns (total     0.00), hold   0.098 ns

Each SRAM clock pin hangs on a buffer chain of its own from an upper tree level and leads the register leaves of its clock by 0.954 to 1.059 ns, against the 1.0 ns that the specification derives. With that offset the SRAM read paths that failed at placement close, and so do the placement misses off the SRAM ports once repair works on them: setup is met in every mode and corner, with 34 ps to spare in the functional mode at the slow corner, and hold with 98 ps at the fast one.

These figures come from the flow's own timing after the tree, on placement-based wire estimates, and not from extracted parasitics or sign-off. The trunks are built with their double-width rule, but whether the routed trunks keep to Metal4 and Metal5 is left to the trunk report on a routed layout.
