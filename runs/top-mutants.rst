Top: the two surviving mutants of the APB crossing
==================================================

Stage: function (bench, coverage and mutants through the sign-off command).
Level: ``lrn_top``.

The sign-off command's mutant draw left two control mutants alive, both in
the register block's crossing between ``apb_clk`` and ``core_clk``:

=======  =================================================================
Mutant   Change
=======  =================================================================
91       ``rtl/top_regs.sv:147``: ``~access_req`` stuck at 1 in the logic of
         ``u_regs.configure_ready``
101      ``rtl/top_regs.sv:362``: ``u_regs.access_capture`` inverted as the
         condition of ``read_data <= read_select``
=======  =================================================================

Mutant 101
----------

The read-data register then reloads in every core cycle except the capture
cycle, so a read of a core register returns the value of about one core
cycle before the response is loaded, not the value taken when the request
arrived. That is some 20 core cycles later. The bench only asked that a
counter read fall inside the access, and the later value still does.

The design takes the value at the core edge at which it raises its
acknowledge. The acknowledge crosses two synchronizer flops and a third
``apb_clk`` edge loads the response ahead of ``pready``, so the value is at
least 3 ``apb_clk`` cycles old when the transfer completes. ``doc/interface.rst``
now states that bound, and the bench records a counter's count at every
``apb_clk`` edge of the transfer and takes the count three edges before
completion as the upper limit of the read. The unchanged design passes with
about 8 core cycles to spare. The mutant fails in ``conflicts``, ``apb`` and
``apb_reset`` ("counter 010 read 472 in traffic, expected 433 to 456").

Mutant 91
---------

After a core reset the APB side must send a fresh copy of CTRL to the core.
The design starts that send one ``apb_clk`` cycle after the cycle in which
it sees the core down with an access still out, once the request has
dropped. The mutant starts it in that same cycle, so it is never later than
the design. At the ports, ENABLE then reaches the tiles one ``apb_clk`` cycle
sooner after a short core reset (``bank_ready`` rose at 3,647.5 ns against
3,657.5 ns in the bench). Every recovery bound in ``doc/interface.rst`` is an
upper limit, so the earlier recovery meets them.

What the wait protects cannot be seen in simulation. In hardware the two
request synchronizers may resolve a cycle apart. In the bench both are the
same two-flop chain on the same clock, so the send's rise and the request's
fall, launched at one APB edge, reach the core at one edge, and the core is
alive only an edge later, when the request is gone. No port can tell the
mutant from the design, and a check that failed it would have to forbid the
faster recovery, which no requirement asks for. A proof of the crossing with
the synchronizers a cycle apart would cover it. None was run.

A gap in the bench
------------------

The case "an access waiting when the core enters reset" never had a request
out: its reset fell before the access phase, so the access ended with
pslverr at once. The reset now falls in the first cycle of the access phase
and lasts 8 core cycles, and the case fails unless the access ends with
pslverr, as ``doc/interface.rst`` requires. The new check fails on a copy of
the register block whose waiting access does not end with pslverr, and the
old bench passed that copy.

Results
-------

``signoff run signoff/lrn_top.toml --only lock,design,bench,coverage,mutants``
at the bench of commit cd0f31a, the same draw:

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Mutants, all             30 of 30    30 of 30
Mutants, control         18 of 20    19 of 20
Coverage, lines          100%        347 of 347
Coverage, branches       100%        113 of 113
=======================  ==========  ==========

Mutant 91 survives and is listed. The bench's tests take 3.9 s together.
