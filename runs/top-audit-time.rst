Top: why the constraint audit is slow, and its headroom
======================================================

Stage reached: timing queries on a signed-off layout (no new layout). Level:
``lrn_top``. Commit of the measurement: the one that adds ``make query-time``.

A second clean run of the release 1.0 design timed out in the top's shift
audit (``release-1.0``, "A second clean run that timed out"). This record
finds where the audit's time goes, asks whether the constraints can shorten
it, and sets the time-out that the release 1.0.1 runs under.

What the audit asks of the timer
--------------------------------

The sign-off command's audit session (one a mode, at SS, one core) traces
every port of the top twice, once with the path exceptions held back and
once with them, by one path query a port: from each input, to each output.
Of the top's 4,922 ports, about 3,750 are inputs and 1,170 outputs. Its
output of the release 1.0 run (``lrn_top-shift``, shift mode) holds 4,923
traced ports before the exceptions and 1,277 rows after them, where the bank
inputs have no path.

What one query costs
--------------------

``make query-time`` reads the layout and SS parasitics of a top sign-off run
with each mode's SDC as sign-off reads it (clock tree built, clocks
propagated, on-chip variation) and times the same query from 20 sampled
inputs and to 10 sampled outputs, one session a mode at one thread. The
variant ``shift_open`` reads the shift SDC without its false path from the
bank inputs, generated into the build folder. It ran on the layout of the
release 1.0 run (p15's) with four sessions side by side while the 1.0.1
release built its tile, on a machine loaded to 13 to 17, so single figures
vary by up to a factor of two; the means and the order hold.

================  ===========  ===================  ================  ==========
Mode              Endpoints    Query from an        Query to an       Unread
                               input, mean (ms)     output (ms)       input (ms)
================  ===========  ===================  ================  ==========
func              19,448       999                  0 to 5            956
capture           19,526       1,042                0 to 4            997
shift             26,847       1,691                0 to 4            1,460
shift_open        26,847       1,820                0 to 8            1,492
================  ===========  ===================  ================  ==========

Three things follow.

* A query from an input costs the timer about a second whatever the input
  reaches: from ``apb_paddr[0]``, which nothing reads, it costs as much as
  from a bank input that reaches a tile. A query to an output costs a few
  milliseconds. The cost follows the mode's endpoint count, not the port's
  cone (next point), which fits a query that searches again from its start
  point and then looks at every endpoint of the mode for the paths it found.
  That is read from these figures, not from the timer's code.
* Shift has 38% more endpoints than func, because ``scan_en`` stays free in
  shift so that its tree to the scan enables is timed, and every scan flop's
  SE pin is then an endpoint. Its queries cost 1.5 to 1.7 times func's, as the
  audits do: 165 and 172 minutes in shift against 109 and 114 in func in the
  release 1.0 run, or 1.32 and 0.87 s for each of about 7,500 queries from
  the inputs.
* The false path from the bank inputs is not the cause. Without it the same
  queries cost as much or more (1,820 against 1,691 ms). The earlier record
  (``top-signoff-2``) saw the session write nothing for 80 minutes while it
  traced the bank inputs after the exceptions, and read that as the false
  path's cost: they are 3,648 of the 3,750 inputs, and with the exception in
  force they have no path to write.

Whether the constraints can shorten it
--------------------------------------

The audit's time is the number of inputs times the cost of one query, which
follows the mode's endpoints. The constraints set neither without a change
that weakens them: the ports are the design's, and the only constraint that
removes endpoints in shift is a constant on ``scan_en``, which would leave
the scan enable tree untimed in the mode that uses it. No constraint was
changed. Fewer top cells (the buffer recovery planned for the next release)
lower the cost of a query somewhat, not the count.

The time-out
------------

The sign-off command gives a timer session 60 minutes times the
configuration's ``patience``. The slowest audit, the shift mode's, took 159
(p12), 165 and 172 minutes (the release 1.0 run), and more than 180 minutes in
the second clean run, which had written about 97% of its output when it was
stopped, so about 190 minutes. ``patience = 6`` (360 minutes) puts 190
minutes at 53% of the time-out, inside the two thirds aimed at, and would
still finish on a machine a quarter slower. It multiplies every other
time-out of the top's runs too, so a tool that hangs is found only after six
hours. ``make audit-minutes`` prints each audit session's minutes against its
time-out after every ``make signoff``, and fails on a session that did not
finish or took more than two thirds of it.
