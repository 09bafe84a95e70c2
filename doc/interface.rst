Interface
=========

The detector is one flat block named ``dfs``. It has two clocks that are
edge-aligned at the pins, ``clk`` (core, 1.0625 GHz) and ``aclk`` (fabric,
531.25 MHz, exactly half of ``clk``), and one reset for each of them.

Ports
-----

Every input is registered in the first flip-flop behind its pin, and every
output comes straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 941 ps.
   * - ``rst_n``
     - in
     - async
     - Core reset, active low. Synchronized inside by two ``clk`` stages.
   * - ``aclk``
     - in
     -
     - Fabric clock, 1882 ps, rising edges aligned with every other ``clk`` edge.
   * - ``aresetn``
     - in
     - async
     - Fabric reset, active low. Synchronized inside by two ``aclk`` stages.
   * - ``rx0_valid``
     - in
     - ``clk``
     - Operating-channel sample strobe (160 MS/s on average).
   * - ``rx0_i[11:0]``, ``rx0_q[11:0]``
     - in
     - ``clk``
     - Operating-channel sample, two's complement.
   * - ``rx1_valid``
     - in
     - ``clk``
     - Scan-receiver sample strobe (320 MS/s on average).
   * - ``rx1_i[11:0]``, ``rx1_q[11:0]``
     - in
     - ``clk``
     - Scan-receiver sample, two's complement.
   * - ``evt_valid``
     - out
     - ``clk``
     - Event available.
   * - ``evt_ready``
     - in
     - ``clk``
     - Radio controller takes the event.
   * - ``evt_data[63:0]``
     - out
     - ``clk``
     - Event word.
   * - ``irq``
     - out
     - ``clk``
     - Interrupt, active high, level.
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``
     - in/out
     - ``aclk``
     - AXI4-Lite write address. ``awprot`` is ignored.
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in/out
     - ``aclk``
     - AXI4-Lite write data.
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out/in
     - ``aclk``
     - AXI4-Lite write response.
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``
     - in/out
     - ``aclk``
     - AXI4-Lite read address. ``arprot`` is ignored.
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out/in
     - ``aclk``
     - AXI4-Lite read data.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in[15:0]``
     - in
     -
     - Scan chain inputs.
   * - ``scan_out[15:0]``
     - out
     -
     - Scan chain outputs. Driven low in the RTL; the chains are stitched
       after placement.

Register access
---------------

The AXI4-Lite slave serves one transaction at a time. A write is waiting
once both its address and its data are valid. When a read and a write are
both waiting in the same cycle, the write goes first, so a read of the same
address returns the new value. The ready outputs rise for one cycle when the
access completes, so the master holds address and data until then. Accesses
are 32-bit, address bits 1:0 are ignored, and ``wstrb`` bytes that are low
are not written. A read answered with SLVERR returns 0. Responses are OKAY (``2'b00``) or SLVERR
(``2'b10``).

* An address outside the map below completes with SLVERR and changes nothing.
* A write to a read-only register completes with OKAY and changes nothing,
  except for a core register while the core is in reset (below).
* Core registers live in the ``clk`` domain and are reached through the
  handshake. They take a few core cycles more. While the core is in reset,
  every access to a core register completes with SLVERR and changes nothing,
  a write to a read-only one included. The core enters reset two ``clk``
  edges after ``rst_n`` falls. An access that the core answered before that
  completes with its answer, and one still waiting for the core completes
  with SLVERR.
* ``CONTEXT_HIGH`` and ``RECORD_HIGH`` are listed with the core registers
  but are served in the fabric domain, so they answer OKAY as usual while the
  core is in reset.
* Reserved bits read as 0 and ignore writes.
* The ready outputs are low from the fourth ``aclk`` edge after ``aresetn``
  falls (its synchronizer and the output register) until two ``aclk``
  cycles after it rises. The master must keep its valid signals low while
  it drives ``aresetn`` low.

Configuration registers (fabric domain)
---------------------------------------

These keep their values through a core reset. ``aresetn`` returns them to
the reset values below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - see below
     - Block identifier and release
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0
     - [0] ``rx0`` enable, [1] ``rx1`` enable
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - 0x0
     - [5:0] enables for the bits of ``STATUS``
   * - 0x0010
     - ``DET_FACTOR``
     - RW
     - 0x40
     - [7:0] ``DET_FACTOR``, threshold factor in Q4.4 (4.0)
   * - 0x0014
     - ``DET_SHIFT``
     - RW
     - 0x0502
     - [2:0] ``DET_SMOOTH``, [11:8] ``DET_FLOOR``
   * - 0x0018
     - ``DET_LEARN``
     - RW
     - 0x40
     - [15:0] ``DET_LEARN``, learning window in frames
   * - 0x001C
     - ``DET_MAX_ACTIVE``
     - RW
     - 0x0
     - [9:0] ``DET_MAX_ACTIVE``, frames; 0 means no limit
   * - 0x0020
     - ``MAX_WIDTH``
     - RW
     - 0xFFF
     - [11:0] ``MAX_WIDTH``, ticks; 0 is taken as 4095
   * - 0x0024
     - ``TPL_COMMIT``
     - RW
     - 0x0
     - Write: [7:0] commit these templates. Read: [7:0] commits not yet
       applied
   * - 0x0100 + 16t
     - ``TPL_WIDTH(t)``
     - RW
     - 0x0
     - [11:0] ``WIDTH_MIN``, [27:16] ``WIDTH_MAX``, shadow of template t
   * - 0x0104 + 16t
     - ``TPL_PRI_MIN(t)``
     - RW
     - 0x0
     - [19:0] ``PRI_MIN``
   * - 0x0108 + 16t
     - ``TPL_PRI_MAX(t)``
     - RW
     - 0x0
     - [19:0] ``PRI_MAX``
   * - 0x010C + 16t
     - ``TPL_MATCH(t)``
     - RW
     - 0x0
     - [7:0] ``COUNT``, [12:8] ``SPAN_MIN``, [20:16] ``SPAN_MAX``,
       [31] enable

``ID`` tells the releases apart. Its upper half is the block's code and
its lower half the release.

.. list-table::
   :header-rows: 1

   * - Release
     - ``ID``
   * - 1.0
     - 0xDF5A0100
   * - 1.1
     - 0xDF5A0101
   * - 2.0
     - 0xDF5A0200

Template registers read back the shadow values. ``TPL_COMMIT`` copies the
shadow of each named template into the active set between two records, and
clears that template's trackers. A commit written while an earlier one of
the same template is pending is applied once, with the shadow as it is when
applied. The active set survives a core reset and is cleared by
``aresetn``.

Core registers
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x0200
     - ``STATUS``
     - RW1C
     - [0] ``event_pending`` (``evt_valid``; read-only), [1] ``event_drop``,
       [2] ``rx0_sample_drop``, [3] ``rx1_sample_drop``, [4] ``rx0_pulse_drop``,
       [5] ``rx1_pulse_drop``. Bits 5:1 are sticky; writing 1 clears them.
   * - 0x0204
     - ``SAMPLES_DROPPED0``
     - RO
     - [31:0] ``rx0`` samples dropped at a full FIFO
   * - 0x0208
     - ``SAMPLES_DROPPED1``
     - RO
     - [31:0] ``rx1`` samples dropped
   * - 0x020C
     - ``PULSES_DROPPED0``
     - RO
     - [31:0] ``rx0`` active decisions that could neither join nor open an
       entry (no free entry, or ring full)
   * - 0x0210
     - ``PULSES_DROPPED1``
     - RO
     - [31:0] ``rx1`` pulses dropped
   * - 0x0214
     - ``EVENTS_DROPPED``
     - RO
     - [31:0] events dropped at a full event FIFO
   * - 0x0218
     - ``RECORD_POINTERS0``
     - RO
     - [8:0] write pointer (slots readable), [24:16] read pointer (slots
       matched), both counted from the stream's restart, modulo 512
   * - 0x021C
     - ``RECORD_POINTERS1``
     - RO
     - Same for ``rx1``
   * - 0x0220
     - ``TICK0``
     - RO
     - [31:0] ``rx0`` tick counter: the tick of the stream's latest frame
       (frame number times 2). It reads 0 from the restart until the second
       frame, and 2 * (N - 1) after N frames.
   * - 0x0224
     - ``TICK1``
     - RO
     - [31:0] ``rx1`` tick counter, the number of the stream's latest frame:
       0 from the restart until the second frame, and N - 1 after N frames
   * - 0x0800 + 8c
     - ``CONTEXT(c)``
     - RO
     - Context ``c = 16 * stream + subchannel``: [31:0] of the 46-bit context;
       the read latches all 46 bits
   * - 0x0804 + 8c
     - ``CONTEXT_HIGH``
     - RO
     - [13:0] bits 45:32 of the context latched by the last ``CONTEXT`` read
   * - 0x1000 + 8n
     - ``RECORD(n)``
     - RO
     - Slot ``n mod 256`` of stream ``n / 256`` (``n`` = 0 .. 511): [31:0] of
       the record; the read latches all 64 bits
   * - 0x1004 + 8n
     - ``RECORD_HIGH``
     - RO
     - [31:0] bits 63:32 of the record latched by the last ``RECORD`` read

Counters and status clear at the core reset. Counters wrap at 2^32. The
``*_HIGH`` registers read the latch of the last low-half read of the same
kind, whatever their offset, and are served in the fabric domain. A record or
context read sees the memory as it is when the core serves it. A record read
and a merger write of the same slot in one cycle are ordered write first.
A slot at or above the write pointer is not current. It can return a
record of the run or whatever its row of the records macro held before,
which after a join can be an old record of another slot, and the record
pointers tell which slots are current.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests in the same cycle
     - Outcome
   * - AXI read and AXI write, both waiting
     - The write is served first.
   * - ``STATUS`` write of 1 and a new drop of the same bit
     - The bit stays set.
   * - Counter read and an increment
     - The read returns the count before that increment.
   * - ``RECORD`` read and a merger write of the same slot
     - The write goes first; the read returns the new record.
   * - ``RECORD`` read and the matcher's read
     - The matcher goes first; the AXI read waits at most 16 core cycles.
   * - ``RECORD`` read and a join of the same stream
     - The join takes the stream's slot map first; the read waits one core
       cycle.
   * - ``CONTEXT`` read and a power arriving at the detector
     - The detector goes first; the AXI read waits at most 58 core cycles.
   * - ``CONTEXT`` read and a detector write of the same context
     - The write goes first; the read returns the new context.
   * - ``TPL_COMMIT`` write and an apply of the same template
     - The apply uses the shadow as it is, and the template stays pending
       for the next apply.
   * - Event pushed into a full FIFO
     - The event is dropped and counted, whatever the port does that cycle.

Interrupt
---------

``irq`` is high while any bit of ``STATUS`` is 1 with its bit of
``IRQ_ENABLE`` set. It is a registered ``clk``-domain output, cleared by
the synchronized core reset, so it is low from the third ``clk`` edge after
``rst_n`` falls until the core leaves reset.

Event port
----------

``evt_valid``, ``evt_ready`` and ``evt_data`` follow the usual valid/ready
rule: an event is transferred at a rising edge of ``clk`` where both are
high, and ``evt_data`` holds while ``evt_valid`` is high and ``evt_ready`` is
low. ``evt_ready`` goes straight into a register. Events leave in the order
the matcher makes them. The event word is given in the specification.
``evt_valid`` is cleared by the synchronized core reset, so it is low from
the third ``clk`` edge after ``rst_n`` falls until the core leaves reset,
and an event held at the port can still be taken at that edge.

Sample ports
------------

A sample is taken at the rising edge of ``clk`` where its valid is high and
its stream is enabled. There is no back-pressure. A sample that finds its
FIFO full is dropped and counted. Samples are ignored while the core is in
reset and while the stream is disabled.

Each stream has a FIFO of 16 samples in front of the filter bank, so the
strobes may come in bursts. While both streams run at their rates on
average, a stream may deliver up to 32 samples back to back (one in every
``clk`` cycle) and none is dropped. A longer run can overflow the FIFO.

A ``CTRL`` write takes effect on the samples at the first ``clk`` edge after
the ``aclk`` edge at which the write's ``awready`` and ``wready`` rise. From
that edge on, a stream that the write enables takes samples, and one that it
disables takes none.
