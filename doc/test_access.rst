Test access port
----------------

The TAP follows IEEE 1149.1 on ``tck``, with ``trst_n`` as its asynchronous
reset. The TAP controller, the instruction shift and the data shift act on the
rising edge of ``tck``. The instruction, the mode register, BIST_CTRL and
``tdo`` change on the falling edge. The TAP is not on a scan chain, and it has
no boundary-scan register, so EXTEST and SAMPLE are not provided. The
instruction register is 3 bits long and captures 001 in Capture-IR.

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

BIST_STATUS captures ``bist_status`` in Capture-DR. Only the done bit is
synchronized into ``tck``, and the other fields are taken when the
synchronized done bit is 1. Before that, the whole register reads zero.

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
3. Load BIST_STATUS and capture until done reads 1. A run takes about 193 us.
4. Compare with the expected word. A clean run returns 0x0000_0003. The
   injection above returns 0x16B6_2001 (done, fail map bit 11, first macro
   11, port B, address 0x5A).

The configuration bits must not change while start is 1. They may be written
in the same Update-DR as start, because the controller first uses them more
than 256 cycles after it sees start. A new run needs start to go back to 0
first.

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
of start to ``bist_status`` done. The TAP sees done within three ``tck``
cycles.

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
scan shift. ``bist_mode`` is synchronized into ``clk``. When it falls during a
run, the controller drops the command, keeps ``bist_en`` for one more cycle,
clears it and stops. Done is then not set, and the results of that run are
incomplete. A ``clk`` reset ends a run at once and clears the results.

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
