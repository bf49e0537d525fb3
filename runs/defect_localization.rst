Defect localization and BIST through the TAP on the final netlist
=================================================================

The final database of the frozen outline does not exist yet, so every
figure here comes from the last complete one, the final database of commit
cf7661e on the previous outline (3,340 x 2,090 um, an L of 5.72 mm2):
``6_final.odb``, ``6_final.v`` and ``scan_chains.csv``, copied into the
build folder and made with ``make -o build/tayra_cdu/6_final.stamp -o
build/tayra_cdu/3_3_stitch.stamp`` so that no stage ran again. The scripts
and targets are those of commit 912a4a1 and this record's commit. The
chain description is ``scan_chains.csv``, since the hand-off's
``tayra_cdu_chains.csv`` has not been built on any database yet.

Scan shift and capture
----------------------

``make scan-shift`` now clears every scan flop with a reset in scan mode
before it shifts, compares from the first shift on, and then runs the
capture test of the interface specification and writes its unload to
``build/scan-shift/capture.txt``. All eight chains pass, 1,939 or 1,940
bits each, in 288 to 316 s of Icarus (``make scan-shift-bad`` still fails on
chain 3 described one flop short)::

   chain 0: length 1811, 1939 of 1939 bits out as expected, PASS
   ...
   chain 7: length 1812, 1940 of 1940 bits out as expected, PASS
   SCAN SHIFT PASS

After a reset and one capture clock, few flops hold a 1. Per chain, from 0
to 7: 1, 5, 4, 0, 1, 0, 3 and 1, with 4 to 318 bits unknown (the flops
behind the macros' outputs). This is what limits a chain stuck at 0, below.

BIST through the TAP
--------------------

``make bist-tap`` builds ``tb/bist_tap_tb.sv`` with the final netlist in
Verilator and runs six cases, three at a time. The testbench drives only
JTAG, the clocks and the resets, as a tester would:

========  ===========  ===========  ===========  ==============================
Case      BIST_CTRL    BIST_STATUS  Expected     Meaning
========  ===========  ===========  ===========  ==============================
clean     0x0001       0x00000003   0x00000003   all 15 macros pass March C-
0:0:0     0x0003       0x00000005   0x00000005   T0, port A, address 0
6:0:167   0x539B       0x29CC0101   0x29CC0101   T6, port A, address 167
10:0:19   0x09AB       0x04D41001   0x04D41001   X2, port A, address 19
13:1:90   0x2D77       0x16BA8001   0x16BA8001   C2, port B, address 90
2:1:44    0x164B       0x00000003   0x00000003   port B of T2 never matches
========  ===========  ===========  ===========  ==============================

Every run reads done 306.4 us after start. The model builds in 191 to
201 s and each case simulates in under a second, so the target takes about
3.5 minutes. ``make bist-tap-bad`` runs the clean case on a copy of the
netlist in which bit 0 of T3's BIST address pins takes bit 1's net. It
fails as it must, with 0x00460021 (T3, port A, address 1).

The first builds did not run. With the kit's models as they are, Verilator
ignores the specify blocks, which alone drive the models' ``delayed_``
copies of the inputs, so no flop was clocked, and the first run showed
nothing in 32 minutes. Once a run-time copy assigned each copy from its pin,
the flops worked, but the model simulated under 10 us in three minutes, and
Icarus under 10 us in five (a whole run is 306 us). ``perf`` showed the time
spread over the evaluation of the UDP-based logic. The copy now instantiates
two-state equivalents of the four UDPs that the netlist's cells use
(``tb/sg13g2_udp_verilator.v``: the flop with reset, the two latches and
the mux), which took a run from over an hour to under a second. These
equivalents model no unknown state, so this run cannot show an X
reaching a collar.

Localization test
-----------------

``make locate-test`` injects six faults of ``tests/cases/locate_faults.txt``
into the scan simulation, one die each (``scripts/scan_faults.tcl`` names
the net on the database and writes the testbench's force), takes the BIST
dies above, runs ``scripts/locate_defect.tcl`` on all their tester lines
and holds each located area to its fault (``scripts/locate_check.tcl``).
The bound is the specification's 0.1% of the die. The simulated tester
lines match the flop positions exactly: a break after flop k of a chain of
L showed first at shift L-1-k in every case.

=====  =============================  ======================  =========  ========  =========  =========
Die    Fault                          Tester line             Area, um2  Die, %    Contained  In bound
=====  =============================  ======================  =========  ========  =========  =========
1      chain 0 after flop 5, at 1     first 1805              279.4      0.0049    yes        yes
2      chain 2 after flop 600, at 1   first 1210              166.9      0.0029    yes        yes
3      chain 5 after flop 1200, at 1  first 611               341.1      0.0060    yes        yes
4      chain 7 after flop 1810, at 1  first 1                 450.0      0.0079    yes        yes
5      chain 1 after flop 900, at 0   first 924 good 516      94,044     1.6430    yes        not held
6      D net of a chain 4 flop, at 0  capture 4 1693          401,084    7.0069    yes        not held
bist1  T0 address 0                   bist 00000005           889.6      0.0155    yes        yes
bist2  T6 address 167                 bist 29cc0101           889.6      0.0155    yes        yes
bist3  X2 address 19                  bist 04d41001           889.6      0.0155    yes        yes
bist4  C2 port B address 90           bist 16ba8001           909.5      0.0159    yes        yes
=====  =============================  ======================  =========  ========  =========  =========

The check passed 12 of 12 (the two clean BIST dies read "every macro
passed"), and the six fault simulations took 9 to 10 minutes, three at a
time. The whole sequence ``make scan-shift scan-shift-bad bist-tap
bist-tap-bad locate-test locate-test-bad`` took 28 minutes. For example::

   AREA fault2/chain2 153.12 1519.56 197.28 1523.34 166.9 um2 0.0029% of the die
   AREA bist4/bist_macro13 749.36 369.61 1452.19 370.91 909.5 um2 0.0159% of the die
   PASS fault 2: chain 2 stuck at 1 after flop 600 (u_fk.sum[14]): 166.9 um2, 0.0029% of the die

``make locate-test-bad`` moves die 2's first failing shift from 1210 to
1360. The located area then lies some 550 um away, and the check fails on
exactly that die::

   FAIL fault 2: chain 2 stuck at 1 after flop 600 (u_fk.sum[14])
     a pin of u_fk.sum[14] at (169.175, 1520.32, 169.69, 1522.75) lies outside the located area (70.08, 952.56, 117.70, 986.58)
   11 passed, 1 failed

Die 5 reads stuck at 0. The chain test cannot place it, since every flop
holds 0 after the reset, and the capture test brackets it only between the
two nearest flops that captured a 1, shifts 516 and 924, which leaves 408
candidate flop pairs. The report names flop 1,090 as the first probe of a
search along the chain. Die 6 fails a single flop, whose fan-in cone of 37
cells spans 675 x 593 um, so one capture pattern cannot narrow it further.

Every place a chain can break
-----------------------------

To see how far the four test positions stand for the rest, the script was
run once on a file with a stuck-at-1 line for every shift of every chain,
14,501 lines, in 36 s. The located areas have a median of 0.0036% of the
die and a 99th percentile of 0.045%. 83 places are over the 0.1% bound
and 26 over 1%. 16 of them are the hops between a scan port and its chain,
up to 51% for the wire from chain 7's last flop to ``scan_out[7]`` on the
south edge. The other 67 are long hops inside the chains, where the
serpentine passes a macro or reaches a flop placed away from its column
(chain 6 goes 600 um north to an X0 input flop and back between its flops
804 and 806, 3.7% and 11.8%).

Before the script followed the routed wire between the two scan pins, it
boxed the whole nets on the path, and 1,610 places were over 0.1% (median
0.011%), because a flop's output net also runs to its logic loads. The
whole nets are still listed in the report as a second box, since a short
to a supply anywhere on them holds the chain too.

Not run
-------

- Nothing ran on the final database of the frozen outline, which does not
  exist yet, nor with the hand-off's chain description.
- The script was not run on silicon results. The memory row order of the
  two-port macro rests on the one-port decoder's labels, and the decoders'
  logic was not traced.
- No bridge partners are extracted. The paper's critical-area extraction
  between neighbouring nets (its Section 3.1) is not part of the script,
  which reports the suspect nets and their layers only.
- A capture test with more than one pattern, which would narrow both the
  stuck-at-0 breaks and the capture cones, was not written.
- The stuck-at-1 breaks were injected on four flop output nets with no
  buffer between the two flops; paths through a buffer or the lockup latch
  were exercised only in the sweep, not in simulation.

On the fixed outline's final layout
-----------------------------------

In the whole ``make signoff`` of commit 6407447 (runs/outline_fixed.rst,
Whole run) the bench parts passed on the fixed outline's final netlist:

- ``make bist-tap`` and ``make bist-tap-bad``;
- scan shift on all 8 chains, and its failing case.

``make locate-test`` failed before any simulation, and
``make locate-test-bad`` failed with it. The fault list's capture case
named chain 4, and on the fixed outline's stitching chain 4 captures no 1
after a reset. Commit a452e75 lets that case take the first chain that
does. With it, both ran by hand on the same final database:

- ``make locate-test``: 12 of 12.

  - Four breaks stuck at 1 located to 0.0020 to 0.0041% of the die.
  - Four failing memory words to 0.0141 to 0.0144%, each area holding its
    fault. The specification's bound is 0.1%.
  - A break stuck at 0 is contained at 2.86% and the capture fault at
    3.86%. Neither is held to the bound.
  - The clean BIST case reads every macro passing, and so does the port B
    injection at single-port macro 2 (2:1:44), which never matches.
- ``make locate-test-bad`` fails on the break that it displaces, as it
  should.

Capture patterns for breaks stuck at 0
--------------------------------------

On the signed-off layout (``make locate-test`` in the ``make signoff
SIGNOFF_ARGS=--record`` of commit 85f8fa4) the four breaks stuck at 1 met
the 0.1% bound, but the break stuck at 0 after flop 900 of chain 1 was boxed
to 2.16% of the die and the capture fault to 4.04%::

   PASS fault 5: chain 1 stuck at 0 after flop 900 (bist_fail[6]) (not held to the bound): 136395.7 um2, 2.1558% of the die
   PASS fault 6: capture, _101453_ stuck at 0 (driven by _174919_) (not held to the bound): 255547.4 um2, 4.0390% of the die

The cause is the single capture pattern. After a reset only 0 to 5 flops per
chain capture a 1, so a chain stuck at 0 could only be bracketed between two
of them (``chain 1 stuck 0 first 1184 good 620``, 564 places).

We now apply 32 patterns from an LFSR after the reset capture (interface
specification, Scan tests and tester results). Icarus takes about 80 ms a
clock on the final netlist, so 33 loads of 1,812 shifts would take over an
hour a die. The dies and the fault-free run therefore simulate in Verilator,
with the two-state cell models of the BIST bench, and the tester masks the
960 flops whose data cone reaches a macro output. Verilator's reset capture
matches every bit that Icarus knows on all eight chains, and that comparison
runs each time.

The first version compared the die's unload with the fault-free one. With
16 patterns it put two of four breaks on the wrong side: chain 1's break
after flop 906 was placed after flops 908 to 910, and chain 3's after flop
181 at flop 184. The break shifts 0 into every flop past it during the load,
so those flops capture from a state that the fault-free run never had, and a
flop that holds its value unless its enable is set captures 0 there. The
fault-free unload says nothing about what they would capture from that
load. The testbench therefore releases the fault after the tester's
patterns and simulates the fault-free netlist with the load of each
candidate place, from the last flop that read a 1 towards ``scan_in``, and
keeps the places whose unload matches the die's. With that, both breaks
were contained (the place after flop 906 alone, and those after flops 177
to 181).

The pattern counts come from the bound and the time. A fitting place costs
one load per diagnosis pattern, about 0.45 s. With 16 die patterns and all
16 in the diagnosis, and with 32 and 8, the three breaks tried both ways
(chains 1, 3 and 4) gave the same last flop reading a 1 and the same places.
The bound of 6,330 um2 holds about 20 places of the serpentine (20 places
boxed 3,467 um2 in the trial below). We keep 32 die patterns, since the
fault-free run of all of them takes 11 to 13 s, and 8 in the diagnosis.

``make locate-test`` on the signed-off build's ``6_final.odb``,
``6_final.v`` and ``6_final_chains.csv``, with the scripts of commit
d72a7aa, passes 16 of 16 (``make -n locate-test`` showed no flow stage
running again). The breaks are now named by chain and share of its length
(``tests/cases/locate_faults.txt``), and the test takes their flops from the
chain description:

=====  =====================================  =========================  ===============  ===============
Die    Fault                                  Tester line                Before           After
=====  =====================================  =========================  ===============  ===============
1      chain 0 after flop 5, at 1             first 1805                 0.0025%          0.0025%
2      chain 2 after flop 597, at 1           first 1213                 0.0056% (600)    0.0021%
3      chain 5 after flop 1195, at 1          first 616                  0.0046% (1200)   0.0030%
4      chain 7 after flop 1810, at 1          first 1                    0.0032%          0.0032%
5      chain 1 after flop 906, at 0           down 904 up 905            2.1558% (900)    0.0048%
6      chain 3 after flop 181, at 0           down 1629 up 1634                           0.0132%
7      chain 4 after flop 1448, at 0          down 361 up 362                             0.0069%
8      chain 6 after flop 453, at 0           down 1357 up 1358                           0.0061%
9      chain 2 after flop 1629, at 0          down 180 up 181                             0.0027%
10     data net of a chain 0 flop, at 0       capture 0 251, 24 times    4.0390%          4.0390%
=====  =====================================  =========================  ===============  ===============

The "Before" column is the signed-off run, whose fault list named flops 600,
1200 and 900 where this one's shares give 597, 1195 and 906. The four BIST
dies read 0.0141 to 0.0144% as before, and the two clean ones every macro
passing. The capture fault fails the same flop in 24 of the 33 patterns and
no other, so its cone is unchanged. ``make locate-test-bad`` still fails on
exactly die 2::

   FAIL fault 2: chain 2 stuck at 1 after flop 597 (fk_wr_row2[30])
     a pin of fk_wr_row2[30] at (300.695, 1656.4, 301.21, 1658.83) lies outside the located area (149.76, 1190.70, 168.96, 1198.26)
   15 passed, 1 failed

Its own simulation took 6.0 minutes on three threads: the Verilator build
262 s, the fault-free run 11 s and the ten dies 87 s. The whole target took
14 minutes, because ``make scan-shift``'s capture ran again first, the
bench having changed (Icarus 420 s). In ``make signoff`` that runs as a
part of its own before it. ``make bist-tap`` passed again on the shared
cell model script.

To see how far the five breaks stand for the rest, the same build was run
once by hand on 15 places stuck at 0, the test's five and ten more at round
shares of their chains (faults from a list outside the repository, the
same scripts). It took 655 s on three threads. Eleven were located within
the bound, at 0.0020 to 0.0548% of the die, with one to twenty places left.
Four were not, and each of them lies in registers that hold their value
unless a decoded enable selects them:

=================================  =============================================  ==========
Break                              Diagnosis                                      Area
=================================  =============================================  ==========
chain 6 after flop 1087            walk 2's stack entries: 47 places fit          0.2868%
(walk 2 stack)
chain 0 after flop 724             no place fits among the 32 after the last 1    4.6829%
(link parameters)                  (flop 802), so only that bound is given
chain 7 after flop 1268            gave up after 96 places, all fitting, so the   the rest
(walk 3 stack)                     rest of the chain stays open                   of chain 7
chain 7 after flop 272             the same                                       the rest
(walk 7 stack)                                                                    of chain 7
=================================  =============================================  ==========

Each of the four areas still contains its break. A stack entry or a link
parameter loads only when a decoded enable selects it, which random loads
rarely do, so under every candidate load it holds the 0 that the break
shifted in, and the places among such registers cannot be told apart. The
link parameters also feed the forward kinematics registers past flop 802,
so the places just below that flop do not fit while the true one, 78 flops
further, would have. A first trial that stopped after 16 such places and
gave up after 128 reported places 1,355 to 1,482 for the walk 3 break at
1,268, which does not contain it, so the search now leaves every place
before its last one open when it gives up.

Not run, or not checked:

- ``make signoff`` was not run again, and the stuck-at-1 sweep of every
  place above is from the previous outline's database.
- The dies and the diagnosis simulate in two states. Only the reset
  capture is compared with Icarus, and the mask stands for the unknown
  macro outputs in the other patterns.
- The stop after 32 places that fit nothing is not a proof that no place
  further towards ``scan_in`` fits.

Care bits for the traversal stacks
----------------------------------

On the layout of the mended RTL, ``make locate-test`` in run S1.1 (README,
Targets) failed on three of its five breaks stuck at 0::

   FAIL fault 6: chain 3 stuck at 0 after flop 181 (u_traverse.g_walk[5].g_entry[47].range_q[9])
     fault6/chain3 covers 20963.6 um2, 0.3313% of the die, over the bound of 0.1%
   FAIL fault 8: chain 6 stuck at 0 after flop 453 (u_traverse.g_walk[2].g_entry[11].range_q[5])
   FAIL fault 9: chain 2 stuck at 0 after flop 1629 (u_traverse.g_walk[5].mask_q[32])

All three lie among the walks' child ranges and pending masks. A range is
written only when a verdict descends into its walk, level and sibling, and
a mask bit only sets, so under a random load the flops past the break hold
the 0 that it shifted in, whatever the place. The diagnosis left 43, 36 and
42 places, and with all 32 patterns in it 0.1875, 0.1463 and 0.1399% of the
die.

We gave the first 49 patterns care bits (interface specification, Scan
tests and tester results). Pattern e+1 loads every walk with a mask that
holds entry e alone, active and with nothing pending or granted, and the
traversal neither running nor stopping, so every walk descends in the
capture clock and its node and last-sibling registers take entry e's range.
That reads the load of each range flop, and a mask flop decides whether the
walk descends at all. The fault-free unload shows it, for example walk 2's ``level_q`` reads 3 after patterns 11 to 13 (entries 10 to
12, level 2). ``scripts/stack_patterns.py`` takes the flops from the chain
description and stops when one is missing, which ``make locate-test-bad``
now also tries.

The first run by hand on S1.1's database (64 patterns, all in the
diagnosis, commit 5649f84 without the second change below) narrowed the
chain 3 break to 12 places (0.0602%) and the chain 2 break to 17 (0.1399%),
and left the chain 6 break at 36 (0.1463%). Walk 2's node registers lie on
chain 7 and walk 5's on chain 3, and the diagnosis compared only the failing
chain. It
now compares a candidate's unloads on every chain with the die's. The
second run gave:

=====  =================================  ================  ================
Die    Break                              Before (S1.1)     After
=====  =================================  ================  ================
5      chain 1 after flop 906             1 place, 0.0037%  1 place, 0.0037%
6      chain 3 after flop 181             43, 0.3313%       12, 0.0602%
7      chain 4 after flop 1448            1, 0.0022%        1, 0.0022%
8      chain 6 after flop 453             36, 0.1463%       4, 0.0152%
9      chain 2 after flop 1629            42, 0.2276%       2, 0.0108%
=====  =================================  ================  ================

The chain 3 break keeps 12 places (flops 178 to 189). Its neighbours past
it are ranges of walk 5's entries 45 to 47, whose mask bits lie on the same
chain at flops 270 to 272, so the die loads them as 0 and never descends to
those entries. The four breaks stuck at 1 and the BIST dies read as before,
and the capture fault fails the same flop in 48 of its 65 patterns (5.32%,
not held to the bound). The fault simulation took 10 min 47 s on three
threads, with the Verilator build 147 s.

``make signoff SIGNOFF_ARGS=--record`` at commit 5649f84 (run S1.2, in
the fifth run's build folder, no stage run again) then gave SIGNOFF PASS,
29 checks, with all 17 of the project's parts passing, ``make locate-test``
16 of 16 in 668 s.

A probe of 15 places stuck at 0 on the same database (the test's five and
ten more at round shares of their chains, from a list outside the
repository, the same scripts) then showed three breaks that the search did
not reach. Their last flop reading a 1 lay 45 to 102 flops past them, the
flops between hold their loads, and with the care bits those places fit
nothing, so the search stopped after 32 of them. It now goes on until a
place fits and gives up after 160 places (commit 3c79d98). With that, the
probe gave:

=====================  ========================================  ===========  ========
Break                  Registers at the break                    Places left  Area
=====================  ========================================  ===========  ========
chain 1 after 906      lane pipeline                             1            0.0037%
chain 3 after 181      walk 5 stack (test die 6)                 12           0.0602%
chain 4 after 1448     lane pipeline                             1            0.0022%
chain 6 after 453      walk 2 stack (test die 8)                 4            0.0152%
chain 2 after 1629     walk 5 masks (test die 9)                 2            0.0108%
chain 0 after 815      link parameters                           53           0.5706%
chain 0 after 1358     link parameters                           103          0.4667%
chain 1 after 543      transform entries                         11           0.0200%
chain 2 after 1086     walk 5 stack, its masks on chain 2 past   49           0.1821%
                       the break
chain 3 after 1358     walk 7 stack                              20           0.0828%
chain 4 after 543      lane pipeline                             2            0.0077%
chain 5 after 815      walk 6 stack                              5            0.0132%
chain 6 after 1086     walk 2 stack                              2            0.0059%
chain 7 after 1268     walk 1 stack, its node registers on       all 160      95.58%
                       chain 7 before the break                  tried
chain 7 after 272      walk 4 stack                              3            0.0095%
=====================  ========================================  ===========  ========

Eleven of the 15 meet the bound, as in the trial on release 1.0's layout
above, but the three test breaks among the stacks are now among them. Every
area contains its break. Three causes remain:

- The two breaks among the link parameters still fit every place near
  them. The care bits give the link parameters nothing, and the forward
  kinematics registers that read them only bound the places from below.
- In the walk 5 break on chain 2, the mask bits of entries 17 to 32 lie on
  chain 2 past the break (flops 1626 to 1636 and 1751 to 1755), so the die
  never descends to the entries whose ranges surround it.
- In the walk 1 break on chain 7, walk 1's node and last-sibling registers
  lie on chain 7 at flops 515 to 588, before the break, so what they read
  back unloads as 0. All 160 places tried fit, and the rest of the chain
  stays open.

Reading those entries needs the write path of the stack in the capture
clock, a verdict for that walk, level and sibling, which one pattern gives
to one entry of one walk only. The simulation of the 15 dies took 91
minutes on three threads beside the sign-off run, most of it in the dies
whose places all fit.

``make signoff SIGNOFF_ARGS=--record`` at commit 3c79d98 (run S1.3, the
same build, no stage run again) gave SIGNOFF PASS, 29 checks, with all 17
parts passing and the same figures as S1.2. ``make locate-test`` took 717 s
there and located its five breaks stuck at 0 as above.

Not run, or not checked:

- The probe's places are 15 of about 14,500, and the breaks stuck at 0
  elsewhere in the link parameters and the stacks were not swept.
- The dies and the diagnosis still simulate in two states, with the
  mask standing for the unknown macro outputs.
- The stop after 32 places that fit nothing, once one has fitted, is not
  a proof that no place further towards ``scan_in`` fits.
- A rebuild from an empty build folder was not run.
