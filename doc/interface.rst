=============================================================
Umangite-DDU decimal64 divide unit: interface specification
=============================================================

The divide unit takes decimal64 operand pairs on a 128-bit fill stream and
returns the quotients on a 64-bit drain stream, both on the core clock. A
32-bit AXI4-Lite slave on the divided clock holds the control registers, the
sticky flags and the windows onto the three constant tables. A level interrupt
marks a finished batch, and a phase output shows the divided clock at the
boundary. Operands and results are in binary integer decimal (BID) encoding.
Their arithmetic is defined in the specification.


1. Ports
========

1.1 Port list
-------------

The ports of ``ddu`` are listed below. ``lite_clk`` is the core clock divided by
two inside the block (section 2).

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 12 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - (root)
     - south
     - Core clock, 800 MHz in functional mode. Scan clock, 100 MHz, in shift
       mode.
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core domain reset, active low.
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - south
     - A fill beat is offered.
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - south
     - The unit accepts a fill beat.
   * - ``fill_data``
     - in
     - 128
     - ``clk``
     - south
     - Dividend in bits 63 to 0, divisor in bits 127 to 64.
   * - ``drain_valid``
     - out
     - 1
     - ``clk``
     - south
     - A quotient is offered.
   * - ``drain_ready``
     - in
     - 1
     - ``clk``
     - south
     - The receiver accepts the quotient.
   * - ``drain_data``
     - out
     - 64
     - ``clk``
     - south
     - Quotient.
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - west
     - Lite domain reset, active low.
   * - ``s_axil_awaddr``
     - in
     - 12
     - ``lite_clk``
     - west
     - Write byte address. Bits 1 and 0 are ignored.
   * - ``s_axil_awprot``
     - in
     - 3
     - ``lite_clk``
     - west
     - Ignored.
   * - ``s_axil_awvalid``
     - in
     - 1
     - ``lite_clk``
     - west
     - Write address valid.
   * - ``s_axil_awready``
     - out
     - 1
     - ``lite_clk``
     - west
     - Write address ready.
   * - ``s_axil_wdata``
     - in
     - 32
     - ``lite_clk``
     - west
     - Write data.
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``lite_clk``
     - west
     - Write strobes. Only ``1111`` is accepted.
   * - ``s_axil_wvalid``
     - in
     - 1
     - ``lite_clk``
     - west
     - Write data valid.
   * - ``s_axil_wready``
     - out
     - 1
     - ``lite_clk``
     - west
     - Write data ready.
   * - ``s_axil_bresp``
     - out
     - 2
     - ``lite_clk``
     - west
     - Write response, ``00`` OKAY or ``10`` SLVERR.
   * - ``s_axil_bvalid``
     - out
     - 1
     - ``lite_clk``
     - west
     - Write response valid.
   * - ``s_axil_bready``
     - in
     - 1
     - ``lite_clk``
     - west
     - Write response ready.
   * - ``s_axil_araddr``
     - in
     - 12
     - ``lite_clk``
     - west
     - Read byte address. Bits 1 and 0 are ignored.
   * - ``s_axil_arprot``
     - in
     - 3
     - ``lite_clk``
     - west
     - Ignored.
   * - ``s_axil_arvalid``
     - in
     - 1
     - ``lite_clk``
     - west
     - Read address valid.
   * - ``s_axil_arready``
     - out
     - 1
     - ``lite_clk``
     - west
     - Read address ready.
   * - ``s_axil_rdata``
     - out
     - 32
     - ``lite_clk``
     - west
     - Read data.
   * - ``s_axil_rresp``
     - out
     - 2
     - ``lite_clk``
     - west
     - Read response, ``00`` OKAY or ``10`` SLVERR.
   * - ``s_axil_rvalid``
     - out
     - 1
     - ``lite_clk``
     - west
     - Read data valid.
   * - ``s_axil_rready``
     - in
     - 1
     - ``lite_clk``
     - west
     - Read data ready.
   * - ``irq``
     - out
     - 1
     - ``clk``
     - west
     - Interrupt, active high level (section 6).
   * - ``lite_phase``
     - out
     - 1
     - ``clk``
     - west
     - High in each core cycle that ends with a rising edge of ``lite_clk``.
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - Scan enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - Test mode. Held at 0 in functional mode and at 1 in shift mode.
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - west
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - west
     - Scan chain outputs.

The south edge carries 198 pins and the west edge 149. No pin is placed on
the north or east edges. On the west edge the AXI4-Lite ports take the upper
part, ``irq`` and ``lite_phase`` sit next to them, and the scan ports take the
lower part. The positions along each edge are given in the specification's
floorplan.

1.2 Port rules
--------------

Every output is driven by a flip-flop, and every input goes to a flip-flop.
The exception is ``drain_ready``, ``s_axil_bready`` and ``s_axil_rready``. Each of
them also enables its own channel's output register, so that when valid and
ready are both high at a rising edge the register loads the next beat, or
clears its valid, at that same edge. A beat is therefore never sent twice, and
with ready held high the beats follow in consecutive cycles.

A transfer takes place at a rising edge at which its valid and ready are both
high. No port accepts a transfer while the logic behind it is in reset
(section 9). In the RTL ``scan_in`` drives nothing and ``scan_out`` is tied low
until the chains are stitched.

The data and response outputs carry meaning only while their valid is high,
and a receiver must not depend on them otherwise. Their values outside a
transfer are listed below.

==========================================  ==========  ==================================================
Output                                      Reset to 0  Held while its valid is low
==========================================  ==========  ==================================================
``drain_data``                              core reset  the last quotient offered, outside a core reset
``s_axil_rdata``, ``s_axil_rresp``          lite reset  the data and response of the last read, or from
                                                        edge 6 after a core reset (section 9.1) those of
                                                        the read answered at edge 8
``s_axil_bresp``                            lite reset  the response of the last write, or from edge 6
                                                        after a core reset that of the write answered at
                                                        edge 8
==========================================  ==========  ==================================================


2. Clocks and phase
===================

``clk`` is the only clock input. Inside the block it is divided by two into
``lite_clk``, whose rising edges fall on every second rising edge of ``clk``.
All AXI4-Lite ports are timed on ``lite_clk``. The fabric stop runs its
AXI4-Lite master on ``clk`` and follows ``lite_phase``. It launches its
AXI4-Lite outputs from the rising edges of ``clk`` that end a cycle in which
``lite_phase`` was high, which are the edges of ``lite_clk``, and it samples
the slave's outputs at those edges only. The AXI4-Lite inputs must not change
exactly at a rising edge of ``clk``, as for any input with setup and hold
times.

In steady operation ``lite_phase`` alternates between 1 and 0. It is low while
the core domain is in reset. ``lite_clk`` stops during a core reset and
restarts in a fixed phase when the reset ends, so the master must take the
phase again from ``lite_phase`` after every core reset.

The external delays that the ports are timed against are given in the
specification's timing budgets.


3. Fill stream
==============

3.1 Beats and halves
--------------------

Each fill beat carries one operand pair. Beats are grouped into batches, one
batch for each half of the operand store, and the halves are used in turn
(0, 1, 0, ...). The first beat of a half latches BATCH_LENGTH and
ROUNDING_MODE. The half then takes exactly that many beats, and beat ``j`` of
the half is pair ``j`` of the batch. The unit reads ``fill_data`` only at a
transfer.

``fill_ready`` is high when either of these holds, and neither domain is in
reset:

- a half is filling (its first beat is taken and its last is not),
- the next half in turn is free and CONTROL.ENABLE is 1.

A half is free when every pair of its previous batch has been read by the
datapath. After the last beat of a half, ``fill_ready`` stays high when the
other half is free and CONTROL.ENABLE is 1, so two halves can be filled back to
back, and the next beat is then the first beat of the other half. When the
other half is in use, or CONTROL.ENABLE is 0, ``fill_ready`` falls at the edge
of the last beat. A half that has started keeps filling when CONTROL.ENABLE is
cleared.

3.2 Back pressure
-----------------

A full batch takes 5,120 cycles of computing and 512 cycles of filling, so in
steady operation ``fill_ready`` is low most of the time. A half is computed only
when the matching result half is free (section 4). A drain that stops
therefore stops the computing after at most one more batch, and then the fill,
for batches of four pairs or more. Shorter batches can take up to seven halves
before the fill stops.


4. Drain stream
===============

Each drain transfer carries one quotient in decimal64 BID. Quotients leave in
batch order, and within a batch in pair order, one for each pair. The drain
streams a result as soon as it is written, without waiting for the end of the
batch, so in steady operation ``drain_valid`` is high for one cycle in ten
while ``drain_ready`` is high.

Once ``drain_valid`` is high it stays high, with ``drain_data`` unchanged, until
the transfer. The only exception is a core reset, which drops it. A result
write has priority over a drain read of the same macro, so ``drain_valid`` may
stay low for one more cycle before the next result. Up to three results can be
held between the result store and the port. A result half is freed when its
last result is read from its macro, which may be before that result has left
on the drain stream, and the drain then moves to the other half.


5. Port timing
==============

5.1 Fill to drain
-----------------

Two delays between the ports and the datapath are fixed, and the testbench
relies on them. The unit is idle when no divide is in flight and no result
waits for the drain.

=====  =====  ==============================================================
Name   Value  Definition
=====  =====  ==============================================================
F      2      The last fill beat of a batch transfers at edge ``a``. The
              operand read of its pair is at edge ``a + 2`` in an idle unit.
G      3      A result written at edge ``b`` transfers on the drain at edge
              ``b + 3`` when ``drain_ready`` is high and the drain is idle.
=====  =====  ==============================================================

For a one-pair batch in an idle unit with ``drain_ready`` high, the latency from
operand read to result write is therefore

    ``latency_cycles = (drain transfer edge) - (fill transfer edge) - 5``.

The operand read is the edge at which the operand macros capture the pair's
address, and the result write the edge at which the result macro captures the
quotient. The latency must be at most 40 cycles and is 36 to 38 cycles, so the
quotient transfers 41 to 43 cycles after the fill beat, and never later than
45.

5.2 Throughput
--------------

With the fill and the drain keeping up, the unit writes one result every 10
core cycles over back-to-back batches of three pairs or more, without a gap at
batch boundaries. Batches of one and two pairs take about 20.5 and 12.2 cycles
a divide. Any rounding mode may change between batches.


6. Interrupt
============

``irq`` is a ``core_clk`` register of IRQ_STATUS.DONE AND IRQ_ENABLE.DONE and
follows them by one core cycle. IRQ_STATUS.DONE is set when the last result of
a batch is written into the result store. The interrupt can therefore rise
before that result has left on the drain stream. ``irq`` stays high until DONE
is cleared or IRQ_ENABLE.DONE is written 0, and falls at the edge at which the
core domain enters reset.


7. AXI4-Lite slave
==================

7.1 Transfers
-------------

The slave has a 12-bit byte address and 32-bit data. Bits 1 and 0 of the
address and the protection inputs are ignored.

- A write address and its write data are accepted independently, in either
  order. Each is held until the other arrives, and the write then takes effect
  and is answered on the B channel. A register write whose later handshake is
  at lite edge L takes effect at lite edge L + 1, the edge at which
  ``s_axil_bvalid`` rises. A write-one-to-clear of FLAGS or IRQ_STATUS then
  acts in the first core cycle after that edge (section 7.2).
- One write and one read may be in progress at once. After the write address
  (or data) of a write is accepted, ``s_axil_awready`` (or ``s_axil_wready``)
  stays low until that write's response has been accepted on the B channel,
  and rises again at the edge of that transfer. After a read address is
  accepted, ``s_axil_arready`` stays low until its read data has been accepted
  on the R channel, and rises again at the edge of that transfer.
- The response is ``00`` (OKAY) or ``10`` (SLVERR). The number of cycles to a
  response is not fixed, and a table access waits for its macro.
- A table read and a table write that wait together are served read first.
  Otherwise table accesses are served in the order in which they arrived.

7.2 Rules
---------

The rules below hold in every register and window.

- A write with ``s_axil_wstrb`` other than ``1111`` is refused with SLVERR and
  has no effect.
- An address from ``0x020`` to ``0x3FC`` is unmapped. A read returns 0 with
  SLVERR, and a write is refused with SLVERR.
- A write to STATUS is refused with SLVERR.
- A write to BATCH_LENGTH of a value outside 1 to 512 is refused with SLVERR,
  and the register keeps its value. The whole 32-bit word is checked, so a
  write of 0x00000401, whose low ten bits read 1, is refused as well.
- Bits outside a register's fields read 0 and are ignored on a write, except
  in BATCH_LENGTH.
- A table entry write (a SEED word, or a high word of POWER or RECIPROCAL)
  is refused with SLVERR and the entry is unchanged when STATUS.BUSY is 1.
  BUSY is judged when the write is served, which can be some cycles after its
  acceptance (section 7.1).
- A write to the low word of a POWER or RECIPROCAL entry stores WDATA in
  TABLE_HOLD and is always accepted with OKAY. A write to the high word commits
  ``{WDATA, TABLE_HOLD}`` to the entry. The low word must therefore be written
  first.
- A read of a table window returns the word of the entry read from its macro,
  at any time. During a batch the datapath has priority on the macro, and the
  read waits for a free cycle.
- A read and a write of the same register accepted in the same lite cycle
  return the value from before the write.
- FLAGS and IRQ_STATUS are cleared by writing ones. A clear acts in the first
  core cycle after the ``lite_clk`` edge that commits the write. A set from the
  datapath in that cycle or in the next one is kept.
- A read of FLAGS or IRQ_STATUS returns exactly the value held in the core
  cycle before the ``lite_clk`` edge that completes the read. A read of STATUS
  returns the value of one core cycle earlier.


8. Registers
============

8.1 Address map
---------------

The registers and windows are mapped as below. The domain column gives the
reset that clears a register.

============  ==============  ======  =========  ======  ======================================
Offset        Name            Access  Reset      Domain  Description
============  ==============  ======  =========  ======  ======================================
0x000         CONTROL         RW      0x0        lite    fill enable
0x004         STATUS          RO      0x0        core    unit state
0x008         BATCH_LENGTH    RW      0x200      lite    pairs in a batch
0x00C         ROUNDING_MODE   RW      0x0        lite    rounding-mode code
0x010         FLAGS           W1C     0x0        core    sticky IEEE flags
0x014         IRQ_ENABLE      RW      0x0        lite    interrupt enables
0x018         IRQ_STATUS      W1C     0x0        core    interrupt causes
0x01C         TABLE_HOLD      RW      0x0        lite    low word of a table write
0x400-0x7FC   SEED            RW      none       macro   256 entries of 32 bits
0x800-0xBFC   POWER           RW      none       macro   128 entries of 64 bits
0xC00-0xFFC   RECIPROCAL      RW      none       macro   128 entries of 64 bits
============  ==============  ======  =========  ======  ======================================

RW is read and write, RO read only, and W1C write one to clear. The table
macros have no reset, and their contents are undefined after power-up until
firmware loads them.

8.2 CONTROL (0x000)
-------------------

CONTROL holds one field.

======  ========  ======  =====  =====================================================
Bits    Field     Access  Reset  Description
======  ========  ======  =====  =====================================================
0       ENABLE    RW      0      a fill beat may start a new half
31:1    reserved  RO      0      reads 0, ignored on a write
======  ========  ======  =====  =====================================================

8.3 STATUS (0x004)
------------------

STATUS shows the state of the datapath, one core cycle old (section 7.2).

======  ========  ======  =====  ==================================================
Bits    Field     Access  Reset  Description
======  ========  ======  =====  ==================================================
0       BUSY      RO      0      from the edge of the last fill beat of a batch
                                 until the edge at which the last result of that
                                 batch is written into the result store, and
                                 while any divide is in the datapath
1       FILLING   RO      0      from the edge of a half's first fill beat until
                                 the edge of its last
2       DRAINING  RO      0      while any result written into the result store
                                 has not yet transferred on the drain stream
31:3    reserved  RO      0      reads 0
======  ========  ======  =====  ==================================================

BUSY covers a full half that waits for its result half, so a table entry write
is refused from the last fill beat of a batch on (section 7.2).

8.4 BATCH_LENGTH (0x008)
------------------------

BATCH_LENGTH sets the number of pairs of each following batch.

======  ========  ======  =====  =====================================================
Bits    Field     Access  Reset  Description
======  ========  ======  =====  =====================================================
9:0     LENGTH    RW      512    1 to 512, latched by a half at its first beat
31:10   reserved  RO      0      must be 0 (section 7.2)
======  ========  ======  =====  =====================================================

8.5 ROUNDING_MODE (0x00C)
-------------------------

ROUNDING_MODE selects the rounding of each following batch. The codes are
defined in the specification, section 7.3.

======  ========  ======  =====  =====================================================
Bits    Field     Access  Reset  Description
======  ========  ======  =====  =====================================================
2:0     MODE      RW      000    latched by a half at its first beat
31:3    reserved  RO      0      reads 0, ignored on a write
======  ========  ======  =====  =====================================================

In revision A codes 100, 110 and 111 are reserved and give the default NaN with
invalid operation for every divide of the batch. In revision B code 100 is
round half down.

8.6 FLAGS (0x010)
-----------------

FLAGS accumulates the IEEE flags of every divide since it was last cleared.
A flag is set at the edge at which the result that raised it is written.

======  ================  ======  =====  ============================================
Bits    Field             Access  Reset  Description
======  ================  ======  =====  ============================================
0       INVALID           W1C     0      invalid operation
1       DIVISION_BY_ZERO  W1C     0      division by zero
2       OVERFLOW          W1C     0      overflow
3       UNDERFLOW         W1C     0      underflow (tiny and inexact)
4       INEXACT           W1C     0      inexact
5       CLAMPED           W1C     0      exponent clamped to the format's range
                                         (revision B, reads 0 in revision A)
31:6    reserved          RO      0      reads 0, ignored on a write
======  ================  ======  =====  ============================================

8.7 IRQ_ENABLE (0x014)
----------------------

IRQ_ENABLE selects the causes that drive ``irq``.

======  ========  ======  =====  =====================================================
Bits    Field     Access  Reset  Description
======  ========  ======  =====  =====================================================
0       DONE      RW      0      enable the batch-done interrupt
31:1    reserved  RO      0      reads 0, ignored on a write
======  ========  ======  =====  =====================================================

8.8 IRQ_STATUS (0x018)
----------------------

IRQ_STATUS holds the interrupt causes.

======  ========  ======  =====  =====================================================
Bits    Field     Access  Reset  Description
======  ========  ======  =====  =====================================================
0       DONE      W1C     0      set when the last result of a batch is written
31:1    reserved  RO      0      reads 0, ignored on a write
======  ========  ======  =====  =====================================================

8.9 TABLE_HOLD (0x01C)
----------------------

TABLE_HOLD is the holding register for the low word of a 64-bit table entry.
It is shared by the POWER and RECIPROCAL windows.

======  ========  ======  =====  =====================================================
Bits    Field     Access  Reset  Description
======  ========  ======  =====  =====================================================
31:0    LOW       RW      0      written directly, or by a low-word window write
======  ========  ======  =====  =====================================================

8.10 Table windows
------------------

The three tables are reached through the windows below. Their contents are
given in the specification, section 12.2.

============  =======  ================================  ==================================
Window        Entries  Low word of entry ``n``           High word of entry ``n``
============  =======  ================================  ==================================
SEED          256      ``0x400 + 4n`` (whole entry)      none
POWER         128      ``0x800 + 8n``                    ``0x804 + 8n``
RECIPROCAL    128      ``0xC00 + 8n``                    ``0xC04 + 8n``
============  =======  ================================  ==================================

Each word is RW with the rules of section 7.2. A SEED write writes the entry
directly.


9. Resets
=========

9.1 Reset timing
----------------

Each reset is asserted asynchronously at its port and released through a
two-stage synchronizer in its own domain. The core synchronizer is followed by
three more ``core_clk`` stages, so the core domain enters and leaves reset on
``core_clk`` edges. The port registers take the core reset from the second of
these stages, one edge before the core logic. The lite synchronizer is followed
by two ``lite_clk`` stages, and the lite registers take their reset from the
second. The lite synchronizer's output also clears the five AXI4-Lite
handshake outputs directly, as an asynchronous clear. The core domain sees the
lite reset through two ``core_clk`` stages behind the lite synchronizer.

The events at the ports are listed below. Edge ``n`` is the ``n``-th rising
edge of ``clk`` after the port changes. An event at edge ``n`` is seen just
after that edge, so a transfer can still take place at edge ``n`` itself. Every
event at a numbered edge may come one edge later when the port changes too
close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Port change
     - Edge
     - Event
   * - ``rst_n`` falls
     - 2 or 3
     - Last rising edge of ``lite_clk`` before the reset.
   * -
     - 3
     - The core domain enters reset. ``fill_ready``, ``drain_valid``, ``irq``
       and ``lite_phase`` fall.
   * -
     - 4
     - The five AXI4-Lite handshake outputs (``awready``, ``wready``,
       ``bvalid``, ``arready``, ``rvalid``) are cleared, asynchronously by
       ``axil_hold``. ``drain_data`` is cleared.
   * - ``rst_n`` rises
     - 5
     - The core domain leaves reset. ``lite_phase`` rises, and ``fill_ready``
       rises when CONTROL.ENABLE is 1 and the lite domain is not in reset.
   * -
     - 6
     - First rising edge of ``lite_clk``. The first fill beat can transfer.
   * -
     - 8
     - The handshake outputs are restored (second ``lite_clk`` edge after the
       core domain leaves reset).
   * - ``s_axil_aresetn`` falls
     - fall
     - The handshake outputs fall a clear-to-output delay after the port,
       cleared asynchronously by the lite synchronizer's output, so no
       handshake takes place from edge 1 on, or from edge 2 on when the fall
       is too close to edge 1.
   * -
     - 1 to 4
     - At the first ``lite_clk`` edge, and for a table entry access also at
       the second, a transfer accepted before the fall can still be served
       (section 9.3).
   * -
     - 3
     - ``fill_ready`` falls, so a fill beat can still transfer at edges 1 to
       3, or up to edge 4 when the change is too close to an edge.
   * -
     - 5 or 6
     - At the third ``lite_clk`` edge, or the fourth when the fall is too
       close to an edge, the lite registers take their reset values.
   * -
     - 6 or 7
     - ``irq`` falls, one edge after IRQ_ENABLE takes its reset value.
   * - ``s_axil_aresetn`` rises
     - ``L``
     - The lite domain leaves reset at the fourth ``lite_clk`` edge after the
       rise, or the fifth when the rise is too close to an edge. This edge is
       called ``L``.
   * -
     - ``L - 1``
     - ``fill_ready`` may rise again (section 9.3), since the core domain
       sees the release one ``lite_clk`` cycle before the lite registers.
   * -
     - ``L + 2``
     - The handshake outputs are restored (first ``lite_clk`` edge after
       ``L``).

The hold on the handshake outputs is released only at a ``core_clk`` edge that
is not a ``lite_clk`` edge, and the outputs are restored at the following
``lite_clk`` edge. When both domains are in reset, the later release sets the
times.

9.2 Core reset alone
--------------------

The outcome of a core reset alone (``rst_n`` low, ``s_axil_aresetn`` high) is
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Outcome
   * - Fill
     - ``fill_ready`` is low. The half being filled is discarded, and so are
       beats accepted before ``fill_ready`` fell. After the reset the halves
       start again at half 0.
   * - Datapath
     - Divides in flight and results not yet drained are lost. No result of a
       batch begun before the reset leaves after it.
   * - Drain
     - ``drain_valid`` is low, also when a quotient was being offered.
   * - Registers
     - FLAGS, IRQ_STATUS and STATUS are cleared and ``irq`` is low. CONTROL,
       BATCH_LENGTH, ROUNDING_MODE, IRQ_ENABLE and TABLE_HOLD keep their
       values, and the tables keep their contents.
   * - AXI4-Lite
     - ``lite_clk`` stops and the handshake outputs are low. A transfer
       accepted before the reset stays accepted, and a pending B or R response
       is given again after the reset with the same response and data. A read
       accepted before the reset and not yet answered completes at the first
       ``lite_clk`` edge after it (edge 6 of section 9.1). A transfer not yet
       accepted waits.
   * - Table access in progress
     - The access is repeated after the reset. A write is answered as in
       section 7.2, and a read returns the entry.
   * - Phase
     - ``lite_phase`` is low, and marks the new phase of ``lite_clk`` after
       the reset.

After the reset ``fill_ready`` rises at the edge at which the core domain
leaves reset, when CONTROL.ENABLE is 1, so the first beat can transfer at the
sixth edge after ``rst_n`` rises (section 9.1).

9.3 Lite reset alone
--------------------

The outcome of a lite reset alone (``s_axil_aresetn`` low, ``rst_n`` high) is
given below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Item
     - Outcome
   * - AXI4-Lite
     - The handshake outputs are low, and no response is given. A transfer
       accepted before the reset can still be served before the lite
       registers take their reset values, a register access at the first
       ``lite_clk`` edge after the fall and a table entry access at the first
       or the second: a write takes effect, and a read loads
       ``s_axil_rdata`` and ``s_axil_rresp``.
   * - Registers
     - CONTROL, BATCH_LENGTH, ROUNDING_MODE, IRQ_ENABLE and TABLE_HOLD return
       to their reset values, so ``irq`` falls. FLAGS, IRQ_STATUS and STATUS
       are kept and go on accumulating, and the tables keep their contents.
   * - Fill
     - ``fill_ready`` is low while the core domain sees the lite reset, from
       the third edge after ``s_axil_aresetn`` falls, or the fourth when the
       fall is too close to an edge. A half being filled keeps its latched
       length and mode, and takes its remaining beats after the reset. A new
       half needs CONTROL.ENABLE to be written 1 again.
   * - Datapath and drain
     - Not affected.
   * - Table write in progress
     - The entry holds its old or its new value (order free). No response is
       given.

A first fill beat accepted before ``fill_ready`` falls latches BATCH_LENGTH and
ROUNDING_MODE as they are at that edge: the values from before the reset, or
those of a write accepted before it.

9.4 First cycle after a reset
-----------------------------

A transfer offered in the first cycle after a reset ends at its port is not
accepted at once, because the synchronizer and the reset stages behind it hold
the domain in reset for some cycles more. It waits with its valid held and is
accepted when the ready rises, as follows.

- A fill beat after a core reset is accepted once ``fill_ready`` rises, as the
  first beat of half 0, with the kept BATCH_LENGTH and ROUNDING_MODE.
- A fill beat after a lite reset is accepted once ``fill_ready`` rises if a
  half was filling, and otherwise only after CONTROL.ENABLE is written 1.
- An AXI4-Lite request after either reset is accepted once its ready rises
  (section 9.1), and then completes normally. After a core reset the master
  takes the phase from ``lite_phase`` first.

9.5 Power-up
------------

The unit is brought up in the order below.

1. Hold ``rst_n`` and ``s_axil_aresetn`` low together for at least 4 core
   cycles with ``clk`` running, and ``test_mode`` and ``scan_en`` at 0.
2. Release ``rst_n``. Release ``s_axil_aresetn`` with it or later, never
   earlier, because the lite registers take their reset on ``lite_clk``
   edges, which run only once the core reset has ended.
3. Take the AXI4-Lite phase from ``lite_phase``.
4. Load the SEED, POWER and RECIPROCAL tables, low word before high word, and
   read them back as needed.
5. Write BATCH_LENGTH, ROUNDING_MODE and IRQ_ENABLE, then set
   CONTROL.ENABLE.
6. Start the fill stream.


10. Requests that meet
======================

The outcome of requests that meet on one address or resource is given below.
Where the order is free, either outcome shown may occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Fill beat offered while the next half in turn is still in use
     - ``fill_ready`` is low and the beat waits. A half in use is never
       written.
   * - Table entry write while a batch is computed (STATUS.BUSY = 1)
     - SLVERR, and the entry is unchanged. A low-word write is still stored in
       TABLE_HOLD with OKAY.
   * - Table entry write accepted in the cycle in which BUSY rises (the last
       fill beat of a batch)
     - Order free. The write is refused, or it is performed and may or may not
       be seen by that batch. Firmware loads the tables with CONTROL.ENABLE at
       0 and no batch in flight to avoid it.
   * - Table entry write whose acceptance and response lie on both sides of a
       change of BUSY, including its clearing by a core reset
     - Order free. The write is refused with the entry unchanged, or it is
       performed and answered OKAY.
   * - Table read while a batch is computed
     - Allowed. The datapath has priority on the macro, and the read returns
       the entry's word after a wait.
   * - Table read and table write waiting together
     - The read is served first and returns the entry from before the write.
   * - Table access in progress when a core reset starts
     - The access is repeated after the reset (section 9.2).
   * - Read and write of one register accepted in the same lite cycle
     - The read returns the value from before the write.
   * - Write address before write data, or data before address
     - Order free. Each is accepted and held until the other arrives, and the
       write takes effect once, with one response.
   * - Sticky flag set by a divide in the core cycle in which a clear acts
     - The clear acts in the first core cycle after the ``lite_clk`` edge that
       commits the write. A set in that cycle wins and the flag reads 1, and a
       set in the next core cycle is also kept. IRQ_STATUS.DONE behaves alike.
   * - BATCH_LENGTH or ROUNDING_MODE written while a half is filling
     - The filling half keeps its latched values. The new value applies from
       the first beat of the next half.
   * - BATCH_LENGTH written at the edge of the last beat of a half
     - As above. The new value applies to the next half.
   * - BATCH_LENGTH written at the edge of a first beat
     - The half latches the value held before that edge. The new value applies
       to the half after it.
   * - BATCH_LENGTH written with 0 or 513
     - SLVERR, and the register keeps its value.
   * - Write with a partial strobe
     - SLVERR, and no register, entry or TABLE_HOLD changes.
   * - High word written before the low word
     - The entry takes ``{WDATA, TABLE_HOLD}`` with the stale holding value,
       from the last low-word write or 0 after a lite reset.
   * - Two low-word writes before one high word
     - The second low word is committed.
   * - Low word written to POWER, then high word to RECIPROCAL
     - TABLE_HOLD is shared, so the RECIPROCAL entry takes the POWER low word.
   * - CONTROL.ENABLE cleared while a half is filling
     - The half fills to its length. No new half starts.
   * - Result write and drain read on the same result macro
     - The write goes first and the drain read waits one cycle.
   * - Last fill beat of a half while the other half is free and
       CONTROL.ENABLE is 1
     - ``fill_ready`` stays high, and the next beat is the first beat of the
       other half.
   * - IRQ_ENABLE.DONE set while IRQ_STATUS.DONE is 1
     - ``irq`` rises one core cycle later.
   * - Core reset and lite reset at once
     - As at power-up. Both domains are cleared, and the tables keep their
       contents.
