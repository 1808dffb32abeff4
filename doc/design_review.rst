.. ---------------------------------------------------------------------------
.. design_review.rst: review findings against the plan and their tests
.. ---------------------------------------------------------------------------

==============================
coorg_aead design review
==============================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who reported only faults that they could show
with a failing case. The findings, their severity, the change made and the
test or run that covers each are listed in the table. Bench runs are named
by their plusargs (test=NAME).

===== ========================================== ======== ========================================== ==============================================
No.   Failing case                               Severity Fix                                        Test or run
===== ========================================== ======== ========================================== ==============================================
R1    scan_mode raised mid-message: the key read serious  raising scan_mode clears every core        test=scan; scan shift simulation on the final
      register and state shares reach scan_out;           flip-flop before the first shift edge;     netlist; constraints hold the macro enables
      a capture loads K0 from the macros                  macros disabled and clocks stopped;        low in capture and shift
                                                          leaving test mode needs rst_n
R2    BIST started during traffic: March reads   serious  BIST starts only when idle, holds the      test=bist (start during traffic refused, old
      taken as round keys, keys zero after BIST           ports, guards A_BIST_EN edges, and         slot after BIST gives KEY_INVALID); BIST run
                                                          invalidates slots, empties buffers         on the final netlist
R3    core or lite reset alone during a command  serious  reset state passed between domains;        test=resets (each reset alone, mid-traffic,
      or BIST loses or repeats it                         request/acknowledge levels cleared by      in each cycle of a command, access in the
                                                          either reset; SLVERR while the core is     first cycle after release)
                                                          in reset; BIST ends only at completion
R4    key slot rewritten while a message uses    serious  key_ready low for a slot in use or         test=keys
      it: rounds mix new and old shares                   queued; slot valid only when complete;
                                                          invalid slot gives KEY_INVALID
R5    m_axis had no tkeep, tlast or status       serious  m_axis_tkeep, tlast and tuser added        test=vectors, test=mixed (partial, empty,
      marker                                                                                         AD only, mismatch)
R6    whitening key had no read cycle; 16 lanes  serious  11 reads per call in the schedule; key     test=workload_ocb (ocb_cycles_per_block)
      missed the rate                                     writes yield to reads
R7    tag compared unmasked: chosen wrong tags   serious  compare in shares by a DOM zero test,      test=mixed (wrong tag in every byte and in the
      leak the tag byte by byte                           one-bit result unmasked                    last bit); share structure script
R8    2,064-byte decryption neither verified     serious  verified release up to 2,048 bytes;        test=invalid,long
      nor released                                        longer only with release-before-verify
R9    location-ordered chains join share A and   serious  chains stitched within a group and a       scan stitch script (fails on a cross link);
      share B flip-flops                                  share domain                               structure script after scan
R10   clock-gate test pin cannot stop a group;   serious  four phase-staggered group clocks, gates   timing in shift; scan shift simulation; IR
      rotating enable broke the quarter rule              with test enable on the scan enable        on the shift workload at 50 MHz
R11   macro input hold short by up to 0.2 ns     minor    early macro branch 1.0 to 1.2 ns, delay    hold at slow and fast in every mode; hold
                                                          cells counted in the 8% budget             buffer share script
R12   lite_clk tree much shorter than the clk    minor    lite_clk tree built to the register        hold at slow and fast; hold buffer share
      register tree                                       tree's insertion delay                     script
R13   groups balanced only to 5% put 25.6% of    minor    each group exactly a quarter, gates split  scan chain script (group sizes, balance)
      flip-flops on one edge                              where needed
R14   reseed stalled the engine                  minor    one spare Trivium generator reseeded in    test=reseed; test=workload_ocb
                                                          turn
R15   formulas held only at eight lanes          minor    loop defined as seven register stages;     lane structure script; synthesis in runs/
                                                          issue width LANES/4 columns
R16   keystream estimate too low                 minor    estimate revised with the spare generator  first synthesis cell count in runs/
===== ========================================== ======== ========================================== ==============================================

One finding was not adopted. A stream output budget of 3.48 ns was held to
leave too little after a 2.3 to 2.65 ns register tree. Port budgets count from
the mean clock arrival at the registers, so the insertion delay is outside the
budget and is passed to the chip in the timing model, and port registers stay
on the register tree within 2% of the period of that mean. The port budget
check in sign-off covers this.

2. Second review
================

A second reading of the plan gave the cases in the table. Each is held against
the design as built.

==== ============================================ ======== ========================================= ============================================
No.  Failing case                                 Severity Fix                                       Test or run
==== ============================================ ======== ========================================= ============================================
S1   a capture pulse after a key read loads the   serious  capture registers at every macro output   test=scan; scan shift simulation with a
     macros' held outputs into scannable flops             never capture while scan_mode is high     capture directly after a key read
S2   returning from capture to shift gives an     serious  clocks stopped at fixed levels while      scan shift simulation of load, capture
     extra edge to two groups                              scan_en changes; hazard-free clock muxes  and unload on the netlist
S3   scan_en raised without scan_mode moves       serious  scan_en qualified by scan_mode and by     test=scan (scan_en alone during traffic)
     shares into unclear flops                             the end of the test-entry clear; every
                                                           core flip-flop cleared at test entry
S4   BIST cut short by a lite reset leaves key    serious  key slots invalidated and buffers         test=bist (lite reset alone during BIST)
     slots valid with test patterns                        emptied when BIST starts; a lite reset
                                                           does not stop BIST
S5   messages processed with all masks zero       serious  no frame accepted and no call started     test=reseed (TRNG stalled after reset)
     before the keystream is seeded                        until three generators are seeded
S6   asynchronous reset of one domain disturbs    serious  assertion and release synchronized to     test=resets; timing of the reset paths
     the flops of the other                                the domain's clock
==== ============================================ ======== ========================================= ============================================

3. Findings from analysis
=========================

An exact enumeration of glitch-extended first-order probes on one masked
S-box lane gave case A1. It is listed open, because the fix changes the
randomness that the requirements fix at 18 bits per S-box. Case A2 came from
a trace of every chain in a gate-level run of the scan test; it is open
because the RTL is frozen.

==== ============================================ ======== ========================================= ============================================
No.  Failing case                                 Severity Fix                                       Test or run
==== ============================================ ======== ========================================= ============================================
A1   the cross products of stage 3 (norm high     serious  none yet: blinded multipliers or fresh    probe enumeration of one lane; open in the
     times the other share's norm low) and of              bits on the stage-2 inner term and the    README
     stage 4 (sub-norm inverse times the other             stage-3 norm, about 8 more random bits
     share's norm) take operands that are not              per lane, which the requirement of 18
     independently shared, so a probe extended             bits per S-box does not allow
     by glitches sees a secret; stages 2 and 5
     are clean
A2   scan_out opens as soon as scan_mode rises,   minor    none in the frozen RTL: open the gate on  gate-level trace of test=scan on the final
     while the test-entry clear still travels              scan_mode and the test-entry register     netlist (run 014); open
     the reset tree, so for that time the 16
     chain-end flip-flops show their contents,
     some of them single share bits; one share
     alone is not a first-order leak
==== ============================================ ======== ========================================= ============================================
