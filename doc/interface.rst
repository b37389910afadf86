Interface
=========

The extractor ``angle_cfar`` is one block with two clocks. Every port except
the AHB-Lite slave, ``fclk`` and ``frst_n`` is in the core domain of ``clk``.
All signals are active high unless the name ends in ``_n``. A transfer on a
valid/ready interface takes place on a rising ``clk`` edge at which both valid
and ready are high. Once valid is high, the sender holds it and the data
unchanged until the transfer.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 140 MHz (7.142 ns).
   * - ``rst_n``
     - in
     - 1
     - Core reset. Asserted asynchronously, released through a two-register
       synchroniser inside the block.
   * - ``fclk``
     - in
     - 1
     - Fabric clock, 70 MHz (14.285 ns), asynchronous to ``clk``.
   * - ``frst_n``
     - in
     - 1
     - Fabric reset. Asserted asynchronously and released on a rising
       ``fclk`` edge by the SoC, as an AHB reset is. It is not synchronised
       again inside the block.
   * - ``desc_valid``
     - in
     - 1
     - A descriptor is offered.
   * - ``desc_data``
     - in
     - 32
     - Descriptor (see `Descriptor`_).
   * - ``desc_ready``
     - out
     - 1
     - The descriptor queue accepts a descriptor.
   * - ``gth_req_valid``
     - out
     - 1
     - A row request is offered to the spectrum memory.
   * - ``gth_req_addr``
     - out
     - 16
     - Row address in the spectrum memory.
   * - ``gth_req_ready``
     - in
     - 1
     - The spectrum memory accepts a row request. It is low while the memory
       is in reset.
   * - ``gth_rd_valid``
     - in
     - 1
     - A read word is delivered. There is no ready: the word is taken in the
       cycle it arrives.
   * - ``gth_rd_data``
     - in
     - 32
     - Read word (two bins, see `Spectrum layout`_).
   * - ``gth_rd_credit``
     - out
     - 1
     - One pulse returns one read credit to the spectrum memory.
   * - ``tgt_valid``
     - out
     - 1
     - A target record is offered.
   * - ``tgt_data``
     - out
     - 64
     - Target record (see `Target record`_).
   * - ``tgt_last``
     - out
     - 1
     - The record is the last one of its detection.
   * - ``tgt_ready``
     - in
     - 1
     - The consumer accepts the record.
   * - ``ahb_sel``, ``ahb_addr[11:0]``, ``ahb_trans[1:0]``, ``ahb_write``,
       ``ahb_size[2:0]``, ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     - 
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA,
       HREADY), sampled on ``fclk``.
   * - ``ahb_rdata[31:0]``, ``ahb_readyout``, ``ahb_resp[0:0]``
     - out
     - 
     - AHB-Lite slave outputs (HRDATA, HREADYOUT, HRESP). ``ahb_resp`` is
       always 0 (OKAY). In release 1.1 the slave has no wait state and
       ``ahb_readyout`` is always 1. From release 1.2 the data phase of a
       write to ``STRIDE`` has one wait state (see `Releases`_), and
       ``ahb_readyout`` is 1 in every other cycle.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1
     - Test mode. Drives the reset nets straight from ``rst_n`` and ``frst_n``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - Scan chains. Chains 0 to 15 run through the engines (engine *e*
       carries chains 4\ *e* to 4\ *e* + 3), chains 16 to 18 hold the top's
       core registers and chain 19 its fabric registers.

In the functional mode ``scan_en`` and ``test_mode`` are held at 0.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 31:23
     - ``range``
     - Range index of the detection.
   * - 22:16
     - ``doppler``
     - Doppler index of the detection.
   * - 15:0
     - ``base``
     - Row address of the spectrum's first row.

Spectrum layout
---------------

A spectrum has 16 rows (elevation bins 0 to 15) of 32 azimuth bins, each a
16-bit unsigned magnitude. Row *r* lies at row address
``(base + r * STRIDE) mod 65536``. A row is 16 words. Word *w* of row *r*
holds azimuth bin 2\ *w* in bits 15:0 and bin 2\ *w* + 1 in bits 31:16. Inside
an engine the word is stored at spectrum address 16\ *r* + *w*.

Gather protocol
---------------

For each detection the block issues 16 row requests, rows 0 to 15 in order, on
``gth_req_valid``/``gth_req_ready``. The memory answers every request with the
row's 16 words in order, and answers requests in the order they were accepted.
It may start the next row at once.

The memory sends a word only against a credit. The block holds 16 credits:

1. While ``rst_n`` is low, and while the block's reset synchroniser holds the
   core in reset, ``gth_rd_credit`` is 0.
2. After the core leaves reset, the block waits until it has sampled
   ``gth_req_ready`` high on any edge, whether or not a request is
   transferred on it. It then grants the 16 starting credits, one
   pulse per cycle on ``gth_rd_credit`` in each cycle that rule 3 leaves
   free. The first starting pulse is in the second cycle after the edge
   that sampled ``gth_req_ready`` high, unless rule 3 takes that cycle.
3. The block returns one credit for every word, in the cycle that ends with
   the edge at which the word is written into an engine's spectrum memory.

The spectrum memory shares ``rst_n``. A core reset makes it drop its
credits, the row requests it has accepted and the words it has not yet sent,
and it raises ``gth_req_ready`` only once it can count credits again. A word
that arrives without a credit, or while the core is in reset, is a protocol
error and its effect is undefined. A word is written into the engine's
spectrum memory four ``clk`` edges after the edge that samples it at the
port. No stage between them stalls, because a detection's row requests are
issued only after its engine bank and its reorder slot have been reserved.

Target record
-------------

Each record describes one kept angle peak. Offsets are signed two's-complement
numbers in units of 1/64 bin.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:55
     - ``range``
     - Range index from the descriptor.
   * - 54:48
     - ``doppler``
     - Doppler index from the descriptor.
   * - 47:43
     - ``az``
     - Azimuth bin of the peak.
   * - 42:37
     - ``az_offset``
     - Parabolic azimuth offset.
   * - 36:33
     - ``el``
     - Elevation bin of the peak.
   * - 32:27
     - ``el_offset``
     - Parabolic elevation offset.
   * - 26:11
     - ``magnitude``
     - Magnitude of the peak bin.
   * - 10:0
     - ``margin``
     - ``(magnitude - threshold) >> 5``.

A detection gives 0 to 4 records. Its records are sent together, strongest
first, with ``tgt_last`` on the last one. A detection with no kept peak sends
no record. Detections leave in the order in which their descriptors were
accepted, whatever order the engines finish in.

Registers
---------

The registers sit on the AHB-Lite slave at byte offsets within a 4 KiB window.
Byte and halfword writes update only the addressed bytes. Reads of an unused
offset return 0 and writes to it are ignored. Every access is answered OKAY,
with no wait state but for a write to ``STRIDE`` from release 1.2 (see
`Releases`_).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000_0001
     - [0] ``enable``: accept descriptors.
   * - 0x04
     - ``CFAR``
     - RW
     - 0x1000_0021
     - [1:0] ``guard`` (0 to 2), [6:4] ``train`` (1 to 4), [31:16] ``scale``.
   * - 0x08
     - ``STRIDE``
     - RW
     - 0x0000_0001
     - [15:0] row stride of the spectrum memory, never 0 from release 1.2
       (see `Releases`_).
   * - 0x0C
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - [8:0] ``queue_level``, [9] ``busy``, [16] ``param_error`` (W1C),
       [17] ``core_ready``.
   * - 0x10
     - ``DETECTIONS``
     - RO
     - 0
     - Detections that have sent their last record, or were passed with no
       record, since the core reset, modulo 2\ :sup:`32`.
   * - 0x14
     - ``TARGETS``
     - RO
     - 0
     - Target records sent since the core reset, modulo 2\ :sup:`32`.
   * - 0x18
     - ``ID``
     - RO
     - 0x4143_0101
     - Block identifier and version, 0x4143_0100 in release 1.1.

A write to ``CFAR`` with ``guard`` above 2, ``train`` of 0 or above 4, or
``guard + train`` above 4 is ignored as a whole and sets ``param_error``.
The value judged is ``CFAR`` after the written byte lanes have replaced
their bytes. A ``STATUS`` read right after a write shows the
``param_error`` that the write left.

``busy`` is 1 while a descriptor is queued or a detection has not yet sent
its last record. ``core_ready`` is 1 once the core has left reset and has
received the registers at least once since. While the core is in reset,
``queue_level``, ``busy``, ``core_ready``, ``DETECTIONS`` and ``TARGETS``
are 0. These fields are sampled in the core domain and reach the fabric
side at most 9 ``fclk`` plus 6 ``clk`` cycles (12 ``fclk`` cycles) late,
the 0s of a core reset too, so a read gives a value that the core held
within that time before the read's address phase. The fields of one
``STATUS`` read are sampled in the same core cycle. Unused bits of every
register read 0.

Releases
~~~~~~~~

Releases 1.2 and 1.4 differ from release 1.1 in the value of ``ID``, in a
write that would set the stride to 0, and in a wait state on every write to
``STRIDE``. Reading ``ID`` tells release 1.1 from the later ones. Releases
1.2 and 1.4 read the same ``ID``, so software cannot tell them apart by
``ID``. Release 1.3 was not released.

.. list-table::
   :header-rows: 1

   * - ``ID``
     - Release
     - Write to ``STRIDE`` that would leave bits 15:0 at 0
   * - 0x4143_0100
     - 1.1
     - Taken. Every row request of a detection then names the base row, so
       all sixteen rows are the same row and detections find no target.
   * - 0x4143_0101
     - 1.2 and 1.4
     - Ignored as a whole, and sets ``param_error``, as an illegal ``CFAR``
       write does.

The value that is judged is the stride after the written byte lanes have
replaced their bytes. From release 1.2 a byte write of 0 is therefore taken
while the other byte of the stride is nonzero, and refused when it is 0 too.
A write to bytes 2 and 3 of ``STRIDE`` alone leaves the stride as it is and
is never refused.

From release 1.2 the data phase of every write to ``STRIDE``, whatever its
size, lanes and value, has one wait state: ``ahb_readyout`` is 0 in its first
cycle and 1 in its second. The register takes or refuses the write at the
end of the first cycle. A transfer whose address phase meets that data phase
waits with it, so a read of ``STRIDE`` or ``STATUS`` right after the write
returns the register as the write left it, ``param_error`` included, and a
read right after any other write still returns the written value, as in
release 1.1. Your interconnect must return ``ahb_readyout`` to ``ahb_ready``
as AHB-Lite requires. Apart from the wait state and the refusal, a write to
``STRIDE`` behaves the same in every release.

Release 1.4 has release 1.2's registers and function, and this
description gives its behaviour. Release 1.2 differs from it in three
points of reset and status behaviour:

* Registers written while ``rst_n`` is held reach the first detections
  after the core reset in release 1.4, and a ``CTRL.enable`` of 0 written
  then keeps ``desc_ready`` low. In release 1.2 the core could take a
  snapshot sampled before those writes and accept descriptors with it, even
  after ``CTRL.enable`` had been written 0.
* In release 1.4 ``STATUS``, ``DETECTIONS`` and ``TARGETS`` read the core's
  status from the first ``fclk`` cycle after ``frst_n``. In release 1.2
  they could read 0, with ``core_ready`` 0, in the first cycles after
  ``frst_n``, until the next status crossing.
* In release 1.4 ``busy`` stays 1 until the last record of a detection has
  been sent. In release 1.2 it could read 0 while records already read from
  the reorder SRAMs still waited for ``tgt_ready``.

Moving the registers between clocks
-----------------------------------

The fabric side sends a snapshot of ``CTRL``, ``CFAR`` and ``STRIDE`` to the
core over a four-phase request-acknowledge handshake, and starts the next
snapshot as soon as one has been acknowledged. The core side sends the status
back the same way. A snapshot takes at most 6 ``fclk`` cycles plus 6 ``clk``
cycles, so a register write takes effect in the core within 12 ``fclk``
cycles. A detection takes the CFAR parameters and ``STRIDE`` that the core
holds when it is dispatched, which can be up to eight detections before its
rows are requested, and keeps them to the end. A write therefore changes
only the detections dispatched after it has crossed.

Partition interface
-------------------

Every engine ``u_engine0`` to ``u_engine3`` has these ports. Every input and
output is registered inside the engine.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the engine's reset, from a register per engine in the
       top (from ``rst_n`` directly in test mode).
   * - ``disp_start``
     - in
     - 1
     - Starts a detection in the free fill bank.
   * - ``disp_tag[6:0]``, ``disp_range[8:0]``, ``disp_doppler[6:0]``
     - in
     - 
     - The detection's reorder slot and indices, valid with ``disp_start``.
   * - ``disp_guard[1:0]``, ``disp_train[2:0]``, ``disp_scale[15:0]``
     - in
     - 
     - The detection's CFAR parameters, valid with ``disp_start``.
   * - ``disp_wr_en``, ``disp_wr_addr[7:0]``, ``disp_wr_data[31:0]``
     - in
     - 
     - One spectrum word for the bank being filled.
   * - ``disp_ready``
     - out
     - 1
     - At least one of the engine's two spectrum banks is free to take a
       detection.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - Result handshake.
   * - ``res_data[63:0]``
     - out
     - 64
     - One target record.
   * - ``res_tag[6:0]``, ``res_count[2:0]``, ``res_last``
     - out
     - 
     - Reorder slot, number of records of the detection (0 to 4), last
       transfer of the detection.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - 
     - Scan.

The top sends ``disp_start`` only while ``disp_ready`` is high, and then
ignores ``disp_ready`` of that engine for 8 cycles, which covers its round
trip. The engine must therefore drive ``disp_ready`` low, when its last free
bank has been taken, no later than the second edge after the one at which its
input register captures ``disp_start``. At least one cycle after ``disp_start`` it sends the 256 words of the
detection, addresses 0 to 255 in order. The bank is full after the 256th
word. An engine can hold two started detections, one a bank. It fills them in
the order of their starts, so the words of a second start go to the other bank
and follow the 256th word of the first. An engine sends each detection's results as one burst of
``max(res_count, 1)`` transfers. A detection with no kept peak sends one
transfer with ``res_count`` 0, whose ``res_data`` is ignored.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Descriptor while the queue is full
     - ``desc_ready`` is low, and the descriptor waits at the port. Nothing
       is lost.
   * - Descriptor while ``CTRL.enable`` is 0
     - ``desc_ready`` is low. Queued and dispatched detections go on.
   * - Descriptor just after a core reset
     - ``desc_ready`` stays low until ``core_ready`` would read 1, so the
       first descriptor always sees the fabric's register values.
   * - Descriptors back to back
     - The queue takes at least one descriptor every three cycles.
       ``desc_ready`` is low for one cycle for each read of the queue SRAM,
       and two reads can follow each other while detections are dispatched
       back to back.
   * - Two engines offer results in one cycle
     - The merger takes one transfer a cycle, by round robin over the
       engines. The other waits with ``res_ready`` low. The order between
       engines is free, because the reorder buffer restores detection order.
   * - Reorder-bank write and read in one cycle
     - A bank is single-port. The write of an engine result wins, and the
       read for the output waits one cycle. Writes and reads of different
       banks go together.
   * - Read and write of one address of the two-port SRAM in one cycle
     - Never happens: the vertical pass reads only sums already written. The
       SRAM wrapper's simulation model fails an assertion if it does.
   * - AHB write to ``CFAR`` while detections are in flight
     - Detections already dispatched keep their parameters. Later ones take
       the new value once it has crossed (see above).
   * - Descriptor and ``CTRL.enable`` cleared in one cycle
     - The descriptor is taken if ``desc_ready`` was high in that cycle.

Resets
------

No port accepts a transfer while the logic behind it is in reset.
``desc_ready``, ``gth_req_valid``, ``gth_rd_credit`` and ``tgt_valid`` are 0
while the core is in reset, and ``ahb_readyout`` is 1 with reads returning 0
while the fabric side is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 4 ``clk`` cycles and 2 ``fclk`` cycles
     - Empties the descriptor queue, drops every detection in flight and
       every record not yet sent, clears ``DETECTIONS`` and ``TARGETS``, and
       clears the credits. ``core_ready`` reads 0 until the registers have
       crossed again. The fabric registers keep their values, and the core
       takes them up within 12 ``fclk`` cycles of leaving reset. The spectrum
       memory must be reset with it.
   * - ``frst_n`` alone
     - 2 ``fclk`` cycles
     - Returns ``CTRL``, ``CFAR`` and ``STRIDE`` to their reset values and
       clears ``param_error``. The core keeps working, and takes the reset
       values within 12 ``fclk`` cycles of ``frst_n`` rising, as it would a
       write. A snapshot that was crossing when ``frst_n`` fell is either
       taken whole or dropped.
   * - Both
     - both lengths
     - Both of the above.

The core leaves reset three ``clk`` edges after ``rst_n`` rises (two
synchroniser stages and the engines' reset register). An AHB transfer whose
address phase falls in the first ``fclk`` cycle after ``frst_n`` rises is
served normally.
