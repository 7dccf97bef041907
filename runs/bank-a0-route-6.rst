Bank rebuilt by make from its clock tree
========================================

bank-a0-route-5 was built before the clock stage's new nets got names of
their own, and a script renamed its 17 clashing nets afterwards. Its
extraction and its timing views were written before that renaming, so the
SPEF reader took those nets' nodes for pins of the buffers of the same name,
and timed the nets without their wires::

    [WARNING STA-1652] .../route/final.spef line 3379888, pin clock_split_4:108 not found.

This run is make's rebuild of the bank from the placement of
bank-a0-route-5, with the committed flow of that run and the clock stage's
net names fixed. Every stage gave the same figures as bank-a0-route-5, up to
the last digit, except where the 17 clock nets now carry their wires:

============================ =============== ===============
Figure, routed and extracted bank-a0-route-5 bank-a0-route-6
============================ =============== ===============
WNS at SS (ps)               +15.2           +15.2
Hold at FF (ps)              -0.9            -0.9
SRAM input hold at FF (ps)   +7.5            +1.4
clk mean arrival at SS (ps)  284.3           284.5
Cells                        44,304          44,304
DRC after routing            0               0
============================ =============== ===============

The abstract (LEF) is the same file. The timing views differ by up to 0.3 ps
in their clock-to-output arcs, and the insertion delay that the top reads is
254.8 ps at SS and 158.3 ps at FF. The top of top-a0-route-3 was built on
bank-a0-route-5's views, with that insertion delay measured on a fresh
extraction of its database.
