Tayra-CDU interface specification
=================================

Tayra-CDU is seen from outside through three streaming ports on ``clk`` (poses
in, capsules in, results out), an APB3 slave on ``pclk``, a JTAG TAP on ``tck``
and the scan ports. The motion planner sends the poses of a step, sensor fusion
sends capsule frames at its own rate, and the unit answers every step with one
result word. Software configures the unit over APB while it is disabled
(CTRL.enable = 0), loading the sphere trees and the link parameters, and then
enables it. This document gives what a testbench can see at these ports. The
arithmetic behind the result is in the Tayra-CDU specification.

Ports
-----

=============  ===  =====  =====  =============================================
Port           Dir  Width  Clock  Function
=============  ===  =====  =====  =============================================
clk            in   1      .      core clock, 133 MHz (50 MHz in scan shift)
rst_n          in   1      async  core reset, active low
pose_valid     in   1      clk    pose word offered
pose_ready     out  1      clk    pose word taken when both are high
pose_data      in   128    clk    pose word
caps_valid     in   1      clk    capsule word offered
caps_ready     out  1      clk    capsule word taken when both are high
caps_data      in   128    clk    capsule word
res_valid      out  1      clk    result word offered
res_ready      in   1      clk    result word taken when both are high
res_data       out  32     clk    result word
pclk           in   1      .      APB clock, 50 MHz
presetn        in   1      async  APB reset, active low
apb_psel       in   1      pclk   APB3 select
apb_penable    in   1      pclk   APB3 enable
apb_pwrite     in   1      pclk   APB3 write
apb_paddr      in   12     pclk   APB3 byte address
apb_pwdata     in   32     pclk   APB3 write data
apb_prdata     out  32     pclk   APB3 read data
apb_pready     out  1      pclk   APB3 ready
apb_pslverr    out  1      pclk   APB3 error
tck            in   1      .      JTAG clock, 20 MHz
tms            in   1      tck    JTAG mode select
tdi            in   1      tck    JTAG data in
tdo            out  1      tck    JTAG data out
trst_n         in   1      async  JTAG reset, active low
scan_en        in   1      clk    scan shift enable
scan_in        in   8      clk    scan chain inputs
scan_out       out  8      clk    scan chain outputs
=============  ===  =====  =====  =============================================

Every output is driven from a flop. The three streaming ports follow the usual
valid/ready rules: a word is transferred in a cycle in which valid and ready
are both high, and a sender keeps valid high and the word unchanged until
then. Ready may depend on nothing that the sender does in the same cycle.

Word formats
------------

The pose word and the capsule word are defined in the Tayra-CDU specification,
"Port words". The result word, and the outcomes that set its fields, are in
"Step flow". The tree word written through the tree window is the tree word of
"Memory words", and the link parameters are the terms of "Forward kinematics"
in the layout of the link registers below. The capsule record and the
transform rows are internal and not visible at the ports.

Streaming ports
---------------

Poses
~~~~~

A step is up to 16 pose words, the first with bit 127 set and the last with
bit 126 set. pose_ready is low in reset and while the pose ingress has no room
for another word. The ingress holds up to two words that forward kinematics
has not taken, and forward kinematics takes no pose of a new step while both
transform banks hold steps. A planner that runs ahead of the unit is
therefore held off once both banks hold a step and two more words wait.

Framing errors are handled as in the specification. Words before a first flag
are dropped. A word with the first flag while a step is open discards that
step and starts a new one with this word, unless the step ends early (overrun,
no frame or depth fault) before forward kinematics reaches the word, which it
does only after the step's earlier poses. In that case the word only sets
FAULT.pose framing and starts the next step. A step cut short by a first flag
or without a last flag by its 16th pose is discarded and gives a result of its
own with stop and fault set. Every dropped word and every discarded step sets
FAULT.pose framing. A step that ends early still takes its remaining words and
throws them away.

Capsules
~~~~~~~~

A frame is up to 128 capsule words, delimited by bits 127 (first) and 126
(last) in the same way. Each word is turned into its capsule record before the
next word is taken. The record is stored 58 + S - n cycles after its word is
taken, where n is the bit length of the squared length of p1 - p0 and S sums
1 + b over the three axes of p1 - p0, with b the bit length of the axis's
magnitude (at least 1). A capsule with p0 = p1 is stored after 9 cycles. While
the mailbox holds no frame back, caps_ready rises in the cycle after, so
words are taken at most 75 cycles apart (every axis 13 bits long and n = 26,
for example p1 - p0 = (4100, 4100, 4100)) and a full frame takes under 10,000
cycles (75 us). caps_ready is low in reset, while a word is
being processed, and while the mailbox holds the next frame back (see
"Capsule frames" in the specification). Note that the port still takes one
word of a held-back frame before caps_ready falls, because that word waits
inside the unit.

Framing follows these rules, and every case pulses FAULT.capsule framing once:

- A word without the first flag while no frame is open is dropped.
- A word with the first flag while a frame is open discards the open frame and
  starts a new one with this word.
- A frame whose 128th word has no last flag is discarded, and the words that
  follow are dropped up to the next first flag. The 129th word is therefore
  counted as a dropped word as well.

A discarded frame is never taken by a step, and the next step to start reports
fault (the frame fault), whether it takes an older frame or none. For the frame
age limit, a frame completes when its last record is stored, which is 9 to 74
clk cycles after its last word is taken at the port. A first word that the
mailbox holds back is stored when the holding step ends, and a frame of that
one word completes then.

Results
~~~~~~~

res_valid stays high with the result until res_ready is seen high. Results
leave in step order, one per step, including discarded steps. While a result
waits, the next step's traversal does not start, so back-pressure on the
result port stops the pose port once both transform banks hold a step and two
more words wait (two more steps when each step is a single pose). No result is
ever dropped or overwritten.

Registers
---------

The registers sit behind an APB3 slave on ``pclk``. Every access crosses into
the ``clk`` domain, where the registers live, as a four-phase request and
acknowledge, and PREADY rises once the answer is back. Counted as AMBA 3 APB
counts the access phase (the cycles with PENABLE high, up to and including the
one with PREADY), at pclk 20 ns and clk 7.5 ns a register access takes six or
seven cycles and a tree word (a TREE_DATA_LO read or a TREE_DATA_HI write)
eight or nine. Each takes one more cycle when its setup phase follows at once
the PREADY of an access that the clk side answered. An access refused at once
because the clk domain is in reset takes two, with PREADY in its second cycle,
and up to three when it follows an answered access in the same way. The
crossing needs the pclk period to lie between one and five clk periods (20 ns
against 7.5 ns in function, and against 20 ns in scan shift). Addresses are
byte addresses of 32-bit registers. Bits not listed read as zero and ignore
writes.

==========  ===============  ======  ==============  ==========================================
Address     Name             Access  Reset           Fields
==========  ===============  ======  ==============  ==========================================
0x000       ID               RO      0x7A1C_D001     [31:0] identification
0x004       CTRL             RW      0               [0] enable
0x008       STATUS           RO      0               [0] busy, [15:8] frame_seq
0x00C       FAULT            W1C     0               [0] no frame, [1] pose framing,
                                                     [2] capsule framing, [3] overrun,
                                                     [4] depth, [5] discarded step
0x010       STOP_MARGIN      RW      100             [9:0] stop margin, mm
0x014       SLOW_MARGIN      RW      300             [9:0] slow-down margin, mm
0x018       CYCLE_BUDGET     RW      133000          [19:0] cycles per step (0 ends every
                                                     step as an overrun)
0x01C       BODY_ENABLE      RW      0xFF            [7:0] one bit per body
0x020       FRAME_AGE_LIMIT  RW      133000          [23:0] cycles
0x024       STEP_COUNT       RO      0               [31:0] results since reset, each
                                                     counted when it is loaded, before
                                                     res_ready takes it
0x030       TREE_ADDR        RW      0               [10:8] body, [7:0] node
0x034       TREE_DATA_LO     RW      0               [31:0] tree word bits 31:0
0x038       TREE_DATA_HI     RW      0               [31:0] tree word bits 63:32
0x100+      LINK             RW      see below       [15:0] term, sign-extended on read,
                                                     up to 0x2FC
==========  ===============  ======  ==============  ==========================================

STATUS.busy is high while a step's traversal runs. STATUS.frame_seq is the
sequence number of the last complete capsule frame (0 after reset, 1 for the
first frame, wrapping after 255). STEP_COUNT counts results, including those of
discarded steps, and wraps. A FAULT bit is set by its event and cleared by
writing 1 to it. The FAULT bits are set by these events:

=====  ================  ======================================================
Bit    Name              Set when
=====  ================  ======================================================
0      no frame          a step ends that started with no complete frame
1      pose framing      the pose ingress drops a pose or discards a step
2      capsule framing   the capsule store drops a record or discards a frame
3      overrun           a step ends because it ran past its cycle budget
4      depth             a step ends with the depth fault
5      discarded step    a step ends as a discarded step
=====  ================  ======================================================

A step that ends sets the bit of every event that applies to it by then. For
example, a discarded step that found no frame sets both no frame and discarded
step, and a step that meets the depth fault or runs out of its budget and is
discarded before it ends also sets depth or overrun.

The margins, the cycle budget and the body enables are copied into a step when
its traversal starts. A write during a step therefore acts from the next step,
and a write in the cycle that a step starts is not seen by that step. The stop
margin can never exceed the slow margin. A write to STOP_MARGIN of a value above
SLOW_MARGIN, or to SLOW_MARGIN of a value below STOP_MARGIN, ends with PSLVERR
and leaves the register unchanged. Equal margins are accepted. To raise both
margins, software writes SLOW_MARGIN first, and to lower both, STOP_MARGIN
first.

Tree window
~~~~~~~~~~~

The tree banks and the link parameters can only be accessed while the unit is
disabled and no step runs (CTRL.enable = 0 and STATUS.busy = 0). At any other
time every access to TREE_ADDR, TREE_DATA_LO, TREE_DATA_HI and the link
parameters ends with PSLVERR and has no effect.

TREE_ADDR selects a body (bank T0 to T7) and a node. A tree word is written as
two accesses: TREE_DATA_LO holds the low half, and the write to TREE_DATA_HI
stores the 64-bit word {HI, LO} at TREE_ADDR and then increments the node
field. A word is read the same way. A read of TREE_DATA_LO reads the word at
TREE_ADDR, returns its low half and latches its high half, and a read of
TREE_DATA_HI returns the latched half and then increments the node. The node
field wraps from 255 to 0 and never carries into the body field. Note that the
latch is also the holding register of a TREE_DATA_HI write, so a read of
TREE_DATA_HI after a write of it returns the written value. A read of
TREE_DATA_LO does not change the low half held for a TREE_DATA_HI write. A
whole tree is loaded by writing TREE_ADDR once and then LO and HI for each
node in turn.

For example, to write word 0x0000_1234_5678_9ABC at body 3, node 7, software
writes 0x307 to TREE_ADDR, 0x5678_9ABC to TREE_DATA_LO and 0x0000_1234 to
TREE_DATA_HI. TREE_ADDR then reads 0x308.

Link parameters
~~~~~~~~~~~~~~~

The link parameters are eight blocks of twelve 16-bit terms in the format of
the Tayra-CDU specification, "Forward kinematics". Term e of block b is at
address 0x100 + 64 b + 4 e. A write takes bits 15:0, and a read returns the
term sign-extended to 32 bits. The four addresses 0x130 to 0x13C of each block
(e = 12 to 15) are not mapped. After reset the rotation diagonal of every block
(terms 0, 5 and 10) is 16384, which is 1.0 in Q2.14, and every other term is
zero, so every link transform is the identity.

Errors
~~~~~~

An access ends with PSLVERR, and has no effect, in these cases:

- an address that is not in the map, or that is not a multiple of 4;
- a write to ID, STATUS or STEP_COUNT;
- a tree window or link parameter access while the unit is enabled or busy;
- a margin write that would make the stop margin larger than the slow margin;
- any access while the ``clk`` domain is in reset, and an access that
  ``rst_n`` meets before the clk side has answered it, although a tree word
  written in this way may still have reached its bank (see "Resets").

A read that ends with PSLVERR returns zero on PRDATA.

Where requests meet
-------------------

The table gives the outcome wherever two requests can reach the same register,
memory or frame in the same or overlapping cycles.

==========================================  ==============================================
Case                                        Outcome
==========================================  ==============================================
Copied register written during a step       The step keeps the copies of margins, budget
                                            and body enables taken at its start, and the
                                            write acts from the next step.
Such a write in the cycle a step starts     The step uses the old value.
CTRL.enable cleared during a step           The running step finishes and gives its
                                            result. No further step starts.
Tree window access against traversal        Cannot happen, because the window is refused
                                            while the unit is enabled or busy.
Link write against forward kinematics       The write is refused while enabled or busy.
                                            Poses are still taken while the unit is
                                            disabled, and a step whose forward kinematics
                                            overlaps a link write mixes old and new terms,
                                            so software must send no poses while it writes
                                            them.
Frame completing while a step holds one     The step never sees it. It holds the frame it
                                            took until it ends.
Frame completing in the cycle of a take     The step takes the previous complete frame,
                                            and the new frame is the newest for the next
                                            step.
New frame while a frame waits untaken       While a step holds one bank and the other bank
                                            holds a frame that no step has taken,
                                            caps_ready falls until the step ends.
Two frames complete between steps           The next step takes the newer. The older frame
                                            is never taken.
FAULT event with a clearing write           The event wins and the bit stays set.
Result waiting on res_ready                 See "Results". Nothing is lost.
==========================================  ==============================================

Resets
------

Each reset's effect on its own and its minimum length are given in the
Tayra-CDU specification, "Clocks and resets". At the register interface a
``rst_n`` pulse is seen as follows. From the cycle in which ``rst_n`` falls
until 16 clk cycles after the core reset synchronizer releases, and then until
the pclk side has ended any access that was pending, the clk domain does not
accept register accesses. An access in that time ends with PSLVERR, at once
if the pclk side has already seen the reset. Every access whose setup phase
starts at least 18 clk cycles and three pclk cycles after ``rst_n`` rises
(195 ns at the functional clocks) is answered normally, and an access that
starts earlier may end with PSLVERR.

An access that is under way when ``rst_n`` falls ends normally only if the clk
side had already answered it, and then with its own result. A read returns the
register's value from before the reset, and a write has taken effect, a tree
word in its bank, before the reset sets the registers to their reset values.
At the functional clocks this needs ``rst_n`` to fall at least 60 ns after the
access phase starts, or 100 ns for a tree word. Every other access that
``rst_n`` meets ends with PSLVERR and PRDATA 0, at the latest 100 ns (five pclk
cycles) after the fall, and never takes effect after the reset. Of these only
a tree word write can have taken effect before it, so its word may or may not
be in the bank.

These times are those of RTL simulation. In silicon a synchronizer that
resolves late can add one cycle of its own clock to each of them.

After ``presetn`` the pclk side first waits four pclk cycles for its
synchronizers to fill and for the clk side to finish the access that the reset
cut short, so an access in the first cycles after ``presetn`` rises gets wait
states and then completes normally. An access cut short by ``presetn`` may or
may not have taken effect, and no later access ever receives its answer. A
write takes effect entirely or not at all, and a tree word always together
with its TREE_ADDR increment.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck``, with ``trst_n`` as its asynchronous
reset. The TAP controller, the instruction shift and the data shift act on the
rising edge of ``tck``. The instruction, the mode register, BIST_CTRL and
``tdo`` change on the falling edge. The TAP is not on a scan chain, and it has
no boundary-scan register, so EXTEST and SAMPLE are not provided. The
instruction register is 3 bits long and captures 001 in Capture-IR.

Note that the release of ``trst_n`` passes through a two-stage reset
synchronizer on ``tck``, so the TAP stays in Test-Logic-Reset for the first two
rising edges of ``tck`` after ``trst_n`` rises and follows ``tms`` from the
third. A tester must hold ``tms`` high, or simply wait, for those two cycles.

=====  ===========  ===================  ======
Code   Instruction  Data register        Length
=====  ===========  ===================  ======
001    IDCODE       identification       32
010    SCAN_MODE    bypass               1
011    BIST_MODE    bypass               1
100    BIST_CTRL    BIST control         16
101    BIST_STATUS  BIST status          32
111    BYPASS       bypass               1
=====  ===========  ===================  ======

The codes 000 and 110 also select the bypass register. IDCODE is the
instruction after ``trst_n`` and after Test-Logic-Reset. The bypass register
captures 0. Data registers shift towards ``tdo`` from bit 0.

The IDCODE is 0x1CD0_1001: version 1 in bits 31:28, part number 0xCD01 in bits
27:12, manufacturer 0 in bits 11:1 and 1 in bit 0. The manufacturer field must
be replaced with the JEDEC code of the chip's vendor at integration.

Test modes
~~~~~~~~~~

``scan_mode`` and ``bist_mode`` come from a mode register in the TAP and are
static while a test runs. The register changes only in these cases:

===========================================  ===========  ===========
Event                                        scan_mode    bist_mode
===========================================  ===========  ===========
``trst_n`` low, or Test-Logic-Reset          0            0
Update-IR with SCAN_MODE                     1            0
Update-IR with BIST_MODE                     0            1
Update-IR with any other instruction         unchanged    unchanged
===========================================  ===========  ===========

So the tester selects a mode once and then uses BYPASS, BIST_CTRL or
BIST_STATUS freely. Five TCK cycles with TMS high return the block to
functional mode. Test-Logic-Reset also clears BIST_CTRL.

In scan mode the core and APB resets come straight from ``rst_n`` and
``presetn``, and every SRAM wrapper holds its macro's enables low, so scan
shift and capture never access a macro. Macro contents are undefined after
scan test.

BIST registers
~~~~~~~~~~~~~~

BIST_CTRL drives ``bist_ctrl``. It is loaded in Update-DR, and Capture-DR reads
back its current value.

=====  =============  ===================================================
Bits   Field          Meaning
=====  =============  ===================================================
0      start          a run starts when start is 1 in BIST mode
1      inject         invert the expected data at one macro, port and address
5:2    inject macro   macro number, 0 to 14
6      inject port    0 for port A, 1 for port B (capsule banks only)
14:7   inject addr    word address
15     reserved       write 0
=====  =============  ===================================================

An idle controller in BIST mode starts a run whenever BIST_CTRL.start is 1,
also after a ``clk`` reset or a cut run. After a finished run the controller
waits with done set until start goes back to 0 or BIST mode is left. A new run
then needs start to go back to 0 first, or BIST mode to be left and loaded
again with start still 1. Clearing start during a run does not stop it.

Only the done bit of ``bist_status`` is synchronized into ``tck``. The TAP
copies the other fields once the synchronized done is 1, and Capture-DR of
BIST_STATUS returns the copy only after the synchronized done has stayed 1 for
three more rising edges of ``tck``. Otherwise the whole register reads zero.
A capture therefore returns a finished run's whole result or zero, never done
with fields of another run. BIST_STATUS keeps a finished run's result through
Test-Logic-Reset, ``trst_n`` and mode changes, until ``rst_n`` or the start of
the next run. A capture up to the third rising edge of ``tck`` after either
event can still return that result.

=====  =============  ===================================================
Bits   Field          Meaning
=====  =============  ===================================================
0      done           the run has finished
1      pass           done and no read failed
16:2   fail map       bit 2+m is set when macro m failed on either port
20:17  first macro    macro of the first failing read
21     first port     port of that read (0 for single-port macros)
29:22  first addr     word address of that read
31:30  reserved       read 0
=====  =============  ===================================================

When several macros fail in the same cycle, the lowest macro number is
reported as the first.

Running BIST from the tester
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A run looks like this, with ``clk`` at 133 MHz and ``rst_n`` released:

1. Load BIST_MODE.
2. Load BIST_CTRL and shift 0x0000, then shift the start word. A clean run is
   0x0001. To inject at capsule bank C0 (macro 11), port B, address 0x5A, the
   word is 0x2D6F.
3. Load BIST_STATUS and capture until done reads 1. A run takes about 289 us (38,439 clk cycles).
4. Compare with the expected word. A clean run returns 0x0000_0003. The
   injection above returns 0x16B6_2001 (done, fail map bit 11, first macro
   11, port B, address 0x5A).

The configuration bits must not change while start is 1. They may be written
in the same Update-DR as start, because the controller first uses them more
than 256 cycles after it sees start.

Memory BIST
-----------

The BIST controller (``cdu_mbist``) runs March C- on the 15 macros through
their BIST ports at the full ``clk`` rate, one operation per cycle. Each macro's
wrapper holds a collar that drives the BIST pins, checks every read against
the expected background locally and returns a one-bit fail per read. Macros are
numbered T0 to T7 = 0 to 7, X0 to X2 = 8 to 10 and C0 to C3 = 11 to 14.

March C- is used with solid backgrounds of all zeros and all ones:

=======  =========  ===========
Element  Direction  Operations
=======  =========  ===========
0        up         w0
1        up         r0, w1
2        up         r1, w0
3        down       r0, w1
4        down       r1, w0
5        up         r0
=======  =========  ===========

That is 10 operations per word, or 2,560 cycles for one port of a 256-word
macro. Read and write of one word take two successive cycles.

Groups and passes
~~~~~~~~~~~~~~~~~

A single-port macro is tested alone and the capsule banks in pairs, to keep
the macros' BIST power at or below the peak step's (the specification derives
this from the kit's Liberty energies). A pass runs the whole march on one group
through one port. Single-port macros go first by number, then each capsule pair
runs port A and then port B:

=====  ===============  ====
Pass   Macros           Port
=====  ===============  ====
0-7    T0 to T7, alone  A
8-10   X0 to X2, alone  A
11     C0, C1           A
12     C0, C1           B
13     C2, C3           A
14     C2, C3           B
=====  ===============  ====

Each pass raises ``bist_en`` for its group one cycle before the first
operation and keeps it one cycle after the last, so no access falls in the
cycle before or after a change of a macro's BIST_EN, as the macro datasheet
requires. A pass therefore takes 2,562 cycles.

The run length follows from this. The controller sees start three cycles after
``bist_ctrl`` changes (two synchronizer flops and the idle state), runs 15
passes of 2,562 cycles and then waits 6 cycles for the last fail pulse. That
is 3 + 15 x 2,562 + 6 = 38,439 cycles, or 289 us at 133 MHz, from the change
of start to ``bist_status`` done. BIST_STATUS reads done from the seventh
rising edge of ``tck`` after that. Only edges count, so a tester that stops
``tck`` between captures can see done one capture later than the time alone
suggests.

BIST bus
~~~~~~~~

``bist_en`` and ``bist_inj`` have one bit per macro. ``bist_cmd`` is broadcast
to every collar:

=====  =========  ======================================================
Bits   Field      Meaning
=====  =========  ======================================================
7:0    address    word address
8      valid      an operation in this cycle
9      write      1 for a write, 0 for a read
10     data       the written bit, or the expected bit of a read
11     port       0 for port A, 1 for port B
12     inject     invert the expected bit where ``bist_inj`` is 1
15:13  zero
=====  =========  ======================================================

A collar acts on a command only where its ``bist_en`` is 1. A single-port
collar ignores port B commands. The written data and the expected read data
are the data bit repeated across the word.

Every store adds exactly one register stage on ``bist_en``, ``bist_inj`` and
``bist_cmd`` on the way in and one on ``bist_fail`` on the way out. The fail
pulse of a read issued by the controller's sequencer in cycle k is at the
controller's ``bist_fail`` input in cycle k+7:

============================  =====
Stage                         Cycle
============================  =====
sequencer state               k
controller output register    k+1
store input register          k+2
collar pin flops              k+3
DOUT valid                    k+4
collar DOUT flops             k+5
collar fail flop              k+6
store output register         k+7
============================  =====

The controller carries each command's port and address along a matching
delay line, which is how it reports the first failing address. A store that
adds a different number of stages breaks that report.

Injection
~~~~~~~~~

With the inject bit of BIST_CTRL set, the controller raises ``bist_inj`` for
the chosen macro and sets the command's inject bit on every read of the chosen
port and address. That collar then expects the inverted background, so each
of the five reads of that word fails (elements 1 to 5) and the first one is
reported. An injection at port B of a single-port macro never matches, and
the run passes.

Mode changes and reset
~~~~~~~~~~~~~~~~~~~~~~

The controller's clock is gated off outside BIST mode, and the gate opens in
scan shift. ``bist_mode`` and BIST_CTRL are synchronized into ``clk`` ahead of
the gate, so the controller sees the current start whenever BIST mode
returns. When ``bist_mode`` falls during a run, the controller drops the
command, keeps ``bist_en`` for one more cycle, clears it and stops. Done is
then not set, and the results of that run are incomplete. A ``clk`` reset ends
a run at once and clears the results.

Functional requests must not reach a wrapper while its ``bist_en`` is 1, so in
BIST mode the unit must stay disabled (CTRL.enable = 0) with its ports idle.

SRAM wrappers
-------------

Every macro sits in a wrapper that drives each macro input from a flop placed
beside it and captures every DOUT bit in a flop with no logic in between. A
read requested in cycle t is on ``rdata`` (``rd_data`` of a two-port wrapper)
in cycle t+3, and only that cycle is guaranteed. A read requested one cycle
or more after a write to the same address returns the written data.

The single-port wrapper reads or writes one word per cycle. In the two-port
wrapper port A only writes and port B only reads. A read and a write of the
same address in the same cycle return undefined data, and the capsule store
never issues them. The byte masks are tied high and A_DLY and B_DLY are tied
to 1.

Scan tests and tester results
-----------------------------

Scan test runs with SCAN_MODE loaded, ``scan_en`` driven by the tester and
``clk`` and ``pclk`` pulsed together at 50 MHz. Every change of ``scan_en``
comes at least 10 ns before the next rising edge of ``clk`` and ``pclk``. In
scan mode ``rst_n`` and ``presetn`` reach every scan flop directly, and every
scan flop resets to 0, so both tests below start from a known state. A reset
here means ``rst_n`` and ``presetn`` low for at least 50 ns and then high
again.

Shift n is the bit on ``scan_out`` after n shift clocks, shift 0 being the
bit before the first clock. In a chain of L flops, shift n shows what flop
L-1-n held when the unload began, where flop 0 is the one next to
``scan_in``. Lockup latches take no shift.

=============  ==========================================================
Test           Sequence and expected unload
=============  ==========================================================
Chain          Reset, then ``scan_en`` high and L + P shifts while a
               pattern of P bits goes in. A good chain reads 0 for shifts
               0 to L-1 and pattern bit n-L at shift n after that.
Capture        Pattern 0 is a reset and one clock with ``scan_en`` low.
               Each further pattern is shifted in with ``scan_en`` high
               while the one before it unloads, and then captured by one
               clock with ``scan_en`` low. The last unload shifts
               ``scan_in`` low. Every load takes 1,812 shifts, the
               longest chain's length.
=============  ==========================================================

The capture patterns after pattern 0 come from a 32-bit Galois LFSR with the
polynomial x^32 + x^22 + x^2 + x + 1 (tap mask 0x80200003, shifted right)
and the seed 0x5EEDC0DE. It gives one bit per chain and shift, chains 0 to 7
in turn, and each bit is the register's bit 0 before it steps. The bit that
goes in at shift s of a load ends in flop 1,811-s, so a chain of 1,811 flops
loses its first bit. ``make locate-test`` applies 64 such patterns.

Patterns 1 to 49 also hold care bits for the traversal stacks, and the LFSR
steps for a care bit as for any other. A walk's child ranges and pending mask
are written only when a verdict descends into that walk, level and sibling,
so a random pattern leaves them holding their load. Pattern e+1 therefore
loads every walk with a pending mask that holds entry e alone, ``active_q``
set, ``issuing_q``, ``pending_q`` and the walk's ``grant_q`` bit clear, and
``running_q``, ``overrun_q``, ``discard_q``, ``noframe_q`` and ``depth_q`` of
the traversal clear. Every walk then descends in the capture clock, and its
``node_q`` and ``last_q`` take entry e's range. This shows the load of each
range and mask flop on other flops, often on another chain.
``scripts/stack_patterns.py`` writes the care bits from the chain
description, one line per bit (pattern, chain, flop, value), and
``make locate-test`` keeps them in ``build/locate/care.txt``.

The expected unload of each pattern is that of the fault-free final
netlist in simulation. ``make scan-shift`` writes pattern 0 to
``build/scan-shift/capture.txt`` and ``make locate-test`` writes every
pattern to ``build/locate/shift/expected.txt``, one line a pattern and
chain, with one character a shift. Scan mode never reads the macros, so a
flop whose data cone reaches a macro output in one clock captures an unknown
bit. Those 960 flops are masked and never compared
(``build/locate/faults.mask``).

A chain whose output never changes after its first wrong bit reads stuck
at that value. A chain stuck at 1 shows its break in the chain test, at the
first 1 before the pattern arrives. A chain stuck at 0 does not, since every
flop holds 0 after the reset, and the capture patterns locate it.

A break stuck at V after flop k shifts V into flops k+1 to L-1 during every
load, whatever the pattern holds for them. They capture from that state and
unload through the intact end of the chain, while flops 0 to k capture from
the pattern but unload as V. So the last shift that reads other than V in
any pattern marks a flop past the break. The flops between it and the break
often capture V too, because their neighbours were loaded with V, and the
fault-free unload cannot tell them from flops before the break. The
diagnosis therefore simulates the fault-free netlist with the load of each
candidate place, working from that flop towards ``scan_in``, and keeps the
places whose unloads match the die's in every compared bit and pattern, on
every chain. The net into flop k+1 may be flop k's own output, which then
also holds V for the logic, so each place is tried both ways. Each load is
compared on pattern 0 and all 64 further patterns. The flops just past the
break may hold their load, and their places then fit nothing, so the search
goes on until a place fits and stops after 32 loads in a row after it that
fit no place. After 160 loads it gives up, and every place before the last
one tried stays open.

Behind a break stuck at 0, a stack entry whose mask bit lies past the break
on the same chain loads that bit as 0, so the die never descends to the
entry, and places among the entry's range flops stay open. So do places
among a walk's stack when its ``node_q`` and ``last_q`` lie before the break
on the same chain, because what they read back unloads as 0. The link
parameters and other registers that hold unless a decoded enable selects
them get no care bits.

The tests and the diagnosis give one line per failure, in the format that
``scripts/locate_defect.tcl`` reads:

==================================  ==============================================
Line                                Meaning
==================================  ==============================================
``die NAME``                        the lines that follow belong to die NAME
``chain C stuck V first N good M``  from the chain test: chain C reads stuck at V,
                                    N is its first failing shift, and M the last
                                    shift before N that read correctly with an
                                    expected bit other than V (-1 if none;
                                    ``good M`` may be left out when M is N-1)
``chain C stuck V down N up M``     from the capture patterns: chain C reads
                                    stuck at V, the flop at shift N lies past
                                    every place that fits and the flop at shift M
                                    before every one (either part may be left out
                                    when no flop qualifies)
``chain C stuck V``                 chain C reads stuck at V, the shift unknown
``capture C N pattern P``           shift N of chain C failed in capture pattern
                                    P on a die whose chains all pass
                                    (``pattern P`` may be left out)
``bist STATUS``                     BIST_STATUS in hex, as read once done is 1
==================================  ==============================================

Words are separated by spaces, and a ``#`` starts a comment. For example, a
die whose chain 2 breaks after flop 600 reads, with L = 1,811:

::

   die W07-X12-Y03
   chain 2 stuck 1 first 1210
   bist 00000003

A die whose chain 1 (L = 1,812) breaks stuck at 0 after flop 906 reads
``chain 1 stuck 0 down 904 up 905``, which leaves exactly that place.
