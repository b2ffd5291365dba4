.. ============================================================================
.. pw01.rst   Sign-off power and drop over the full-load window
.. ============================================================================

=======================================================
pw01: Sign-off power and drop over the full-load window
=======================================================

1. Cause
========

The sign-off configuration set no power window, so sign-off averaged power
over the whole ``test=workload`` run (32,050 ns), host programming and table
loading included. Its cell power was 9.15 mW (34.07 mW less 24.92 mW of
memories), while the project's power check measured 17.61 mW over the
steady window between marks 1 and 2. The static drop of 1.54% therefore
rested on about half of the full-load cell current.

2. Fix
======

The bench prints the rising ``clk`` edges of marks 1 and 2 as
``FIGURE window_from_ns`` and ``FIGURE window_to_ns`` (18,189.385 and
31,332.361 ns, 14,784 cycles), and ``[power]`` in the sign-off configuration
names them (commit b2402e5). The project's power check reads the same two
lines and fails unless they fall on the edges of the two marks (commit
6ee3c5c), so both cover the same cycles. The layout of run pd13 was then
judged again::

    signoff run signoff/bpe.toml --only power,ir --out build/signoff_pw0

3. Results
==========

Sign-off noted ``activity is counted from 18189.4 to 31332.4 ns of the
run's 32050``, and both checks passed. ``pw01_signoff.txt`` is the excerpt.

===============================  ==============  ==============
Figure (layout of run pd13)      whole run       window
===============================  ==============  ==============
Power, sign-off                  34.07 mW        42.87 mW
Cell power (clock, sequential,   9.15 mW         17.38 mW
combinational, leakage)
Memories, charged every cycle    24.92 mW        25.50 mW
Static drop, worst rail (VSS)    1.54 %          1.96 %
Static drop, VDD                 1.08 %          1.48 %
Drop at 1.25 times, VSS          1.92 %          2.46 %
===============================  ==============  ==============

The drop stays within the 2.4% limit, so the grid and bumps were left as
they are. The worst VSS point lies in the north-west of the short leg, at
(16.4, 140.4) um, about 87 um from the nearest VSS bumps. Every table macro
was enabled in the window (T1 13,776 cycles in each lane, T2 14,400, 7,200
and 7,200, T3 12,964, 6,484 and 6,484; project power check, run pd14).

The memories' figure includes the switching of the nets they drive, which
the timer puts in the macro group (about 0.5 mW).
