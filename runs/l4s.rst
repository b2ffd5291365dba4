.. ============================================================================
.. l4s.rst   Sign-off of the four-lane derivative
.. ============================================================================

==========================================
l4s: sign-off of the four-lane derivative
==========================================

1. Layout
=========

The derivative's layout is that of run l4d (``runs/l4a.rst``), built with
8 threads in ``build/bpe_l4``. Its first whole sign-off failed three
checks:

* lock, because the bench script had been changed to take a design
  description, and that script is locked. It was restored (887e661), and
  the derivative's bench runs under its own configuration instead.
* electrical, because the repairs had joined ``s_axis_tdata[123]`` straight
  to a CRC funnel gate beside its buffers. The routed repair now buffers
  every such load (f043edc), and the layout was rebuilt from that stage.
* record, since that run was not recorded.

2. Results
==========

``signoff run signoff/bpe_l4.toml --record`` on the rebuilt layout (flow
of commit 51c7ff0) ended SIGNOFF PASS with 28 checks passed
(``runs/l4s_signoff.txt``), and ``make checks SIZE=l4 GRADE=l4`` passed 33 of
33 judged rows once the IR map read the derivative's configuration
(commit cc39600).

==================================  ============================  ==========
Figure                              Result                        Source
==================================  ============================  ==========
Setup at SS, 888.9 ps               +23.6 ps                      sign-off
Hold at FF                          +11.2 ps                      sign-off
Scan shift setup at SS              +5.48 ns                      sign-off
Static drop at full load            VSS 2.04%, VDD 1.64%          sign-off
Static drop at 1.25 times           VSS 2.55%, VDD 2.05%          checks
Power, full-load window             50.61 mW (31.62 mW memories   sign-off
                                    charged as always active)
Die area                            45,416.8 um2                  sign-off
Cells                               68,917 synthesized, 91,575    sign-off
                                    placed with fill and taps
Clock slew, project extraction      49.1 ps at SS                 checks
Clock slew, sign-off parasitics     52.5 ps at SS                 checks
T1 to LA class, adverse skew        62.6 ps at SS, worst slack    checks
                                    +20.4 ps
SLVT share                          22.0%                         checks
Gated flip-flops                    97.8%                         checks
Idle share of full-load cells       8.5% (1.64 of 19.18 mW)       checks
CRC-only share                      32.1% (6.16 of 19.18 mW)      checks
Memory enables on CRC-only          T1's four memories only,      checks
                                    program memory 0 cycles
CRC throughput                      1.0000 byte per lane and      bench
                                    cycle, NOTE LANES 4
Global route overflow               123 tracks (open)             flow
==================================  ============================  ==========

The IR map check first failed on this layout, because it compared the bump
map with the feed points of the base configuration at every grade. It was
seen to fail there, and passes on the derivative's own configuration.

3. Three-lane layout
====================

The flow changes that both sizes share were checked by rebuilding the
three-lane layout in build folders of their own. Run l3r1, at commit
4a47911, gave a final DEF, GDS and netlist and all 13 hand-off views
byte-identical to run rel21 (``make handoff-compare``). Run l3r2 started at
commit b654a1c, and its routed repair ran after commit f043edc, so its
inputs were those of commit 51c7ff0; it gave a final DEF, GDS and netlist
byte-identical to run rel21. Its views were not written.
