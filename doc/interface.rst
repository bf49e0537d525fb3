Tayra-CDU interface specification
=================================

Registers
---------

The registers sit behind an APB3 slave on ``pclk``. Every access crosses into
the ``clk`` domain, where the registers live, and comes back with PREADY, so
every access has wait states. Addresses are byte addresses of 32-bit registers.
Bits not listed read as zero and ignore writes.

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
0x018       CYCLE_BUDGET     RW      133000          [19:0] cycles per step
0x01C       BODY_ENABLE      RW      0xFF            [7:0] one bit per body
0x020       FRAME_AGE_LIMIT  RW      133000          [23:0] cycles
0x024       STEP_COUNT       RO      0               [31:0] results since reset
0x030       TREE_ADDR        RW      0               [10:8] body, [7:0] node
0x034       TREE_DATA_LO     RW      0               [31:0] tree word bits 31:0
0x038       TREE_DATA_HI     RW      0               [31:0] tree word bits 63:32
0x100       LINK             RW      see below       [15:0] term, sign-extended on read
to 0x2FC
==========  ===============  ======  ==============  ==========================================

STATUS.busy is high while a step's traversal runs. STATUS.frame_seq is the
sequence number of the last complete capsule frame (0 after reset, 1 for the
first frame, wrapping after 255). STEP_COUNT counts results, including those of
discarded steps, and wraps. A FAULT bit is set by its event and cleared by
writing 1 to it. An event in the same cycle as the clearing write wins, so no
event is lost. The FAULT bits are set by these events:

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
TREE_DATA_HI after a write of it returns the written value. A whole tree is
loaded by writing TREE_ADDR once and then LO and HI for each node in turn.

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
- any access while the ``clk`` domain is in reset, and an access that a
  ``clk`` reset interrupts.

A read that ends with PSLVERR returns zero on PRDATA.
