Top: APB ports in capture mode
==============================

Stage reached: finish, run p5. Level: ``lrn_top``.

Timed one mode a session after extraction, capture missed setup by 172.9 ps
on 34 ends: ``apb_prdata[*]``, ``apb_pready`` and ``apb_pslverr``. The
capture constraints timed the APB bus against ``core_clk`` with 400 ps in and
400 ps out, which leaves 170 ps for the combinational read path from address
to read data (about 290 ps at SS). In capture the APB flops have no clock at
all, and the tester holds the bus idle, so the 1 ns core period does not apply
to it. The capture constraints now time the APB bus against a virtual clock of
the APB period, with the same 400 ps in and out that the specification's
default port budget asks for.

No row of the runs table records the capture figure after the change. In
the next routed run, p6, the slack check failed in shift alone
(``top-signoff-1``). ``top-signoff-3`` gives capture's worst setup slack in
p13, +56.3 ps.
