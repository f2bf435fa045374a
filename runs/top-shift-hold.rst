Top: shift hold on the odd tiles' scan and bank inputs
======================================================

Stage reached: clock tree (p3), then routing (p5). Level: ``lrn_top``.

After the first top clock tree, hold repair stopped with 16 ends at -92.9 ps
(TNS -1,024 ps), all on ``u_tile{1,3,5,7}/scan_in[*]``. The same pins carried
a 400 ps budget on ``core_clk`` in func, and the delay needed for shift hold at
the fast corner (about 250 ps) costs about 600 ps at the slow one, so the
repair could not meet both. In func and capture ``scan_en`` is low and the
tile's scan flops ignore SI, but the tile's timing view cannot carry that
condition. We added a setup-only false path from ``scan_in[*]`` to
``u_tile*/scan_in[*]`` in func, capture and the flow constraints, with that
reason written above it. Hold stays checked.

The first routed top then read -366.9 ps of shift hold at SS and -255.2 ps at
FF on about 1,800 bank inputs of the odd tiles. In shift, odd tiles take
``scan_clk`` on its rising edge and the bank inputs are timed against the same
edge, but no tile register takes D while the selector's scan branch is open
(``scan_en`` high). The shift constraints now drop the paths from the bank
inputs into the tiles' bank pins, with that reason.

=====================  ==========  ==========
Shift, after routing   Before      After
=====================  ==========  ==========
Hold at SS (ps)        -366.9      +23.8
Hold at FF (ps)        -255.2      +7.8
=====================  ==========  ==========
