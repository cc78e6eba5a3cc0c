Interface specification
=======================

This document gives everything that can be seen at the ports of ``base_dft``
and ``lane_quad`` and in their registers. You can verify the block from it
alone. Numbers are given once, here or in the design specification
(``doc/spec.rst``), and the reference model in ``model/`` follows both.

Conventions
-----------

Bits are numbered from 0 at the least significant end. A lane bus is numbered
channel by channel, so channel ``c`` holds bits ``96c`` to ``96c+95`` of a
top-level lane bus and bits ``96(c mod 4)`` onwards of its partition's bus.
Partition ``q`` (instance ``u_quad<q>``, tied ``quad_id = q``) owns the
global channels ``4q`` to ``4q+3``.

A cycle is a ``core_clk`` cycle unless ``wrck`` is named. "Core reset" is
``core_rst_n`` low and "wrapper reset" is ``wrstn`` low. Both are
asynchronous in assertion and are released through a two-stage synchronizer
in each clock domain.

Ports
-----

base_dft
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Use
   * - ``tsv_rx``, ``tsv_tx``
     - 1536
     - in, out
     - north
     - TSV lanes, read and write direction
   * - ``tsv_rep_data``, ``tsv_rep_valid``
     - 16
     - out
     - north
     - repair pins, one of each per channel
   * - ``phy_rx``, ``phy_tx``
     - 1536
     - in, out
     - south
     - PHY lanes, write and read direction
   * - ``core_clk``, ``core_rst_n``
     - 1
     - in
     - south, at the spine
     - core clock and its reset
   * - ``wrck``, ``wrstn``
     - 1
     - in
     - south, at the spine
     - wrapper clock and its reset
   * - ``wsp_wsi``, ``wsp_select_wir``, ``wsp_shift_wr``, ``wsp_capture_wr``, ``wsp_update_wr``
     - 1
     - in
     - spine
     - wrapper serial port
   * - ``wsp_wso``
     - 1
     - out
     - spine
     - wrapper serial output
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - spine
     - test mode (clock multiplexer, reset bypass) and scan shift enable
   * - ``scan_in``, ``scan_out``
     - 18
     - in, out
     - spine; die ends
     - scan chains 0 to 7 through ``u_quad1`` then ``u_quad0`` (outputs at the west end), 8 to 15 through ``u_quad2`` then ``u_quad3`` (outputs at the east end), 16 and 17 in the spine

lane_quad
~~~~~~~~~

Pins are given in the partition's own frame, where west faces the spine.
Every ``lnk_up_`` pin has a ``lnk_dn_`` twin of the opposite direction at the
same height on the east edge, so that abutted copies line up.

.. list-table::
   :header-rows: 1

   * - Pins
     - Width
     - Direction
     - Edge
   * - ``tsv_rx``, ``tsv_tx``
     - 384
     - in, out
     - north
   * - ``tsv_rep_data``, ``tsv_rep_valid``
     - 4
     - out
     - north
   * - ``phy_rx``, ``phy_tx``
     - 384
     - in, out
     - south
   * - ``core_clk``, ``wrck``, ``core_rst_n``, ``wrstn``
     - 1
     - in
     - west, near the south-west corner
   * - ``quad_id``
     - 2
     - in
     - west
   * - ``lnk_up_req_valid``, ``lnk_up_req_write``, ``lnk_up_req_quad[1:0]``, ``lnk_up_req_chan[1:0]``, ``lnk_up_req_addr[10:0]``, ``lnk_up_req_wdata[31:0]``
     -
     - in
     - west
   * - ``lnk_up_rsp_valid``, ``lnk_up_rsp_err``, ``lnk_up_rsp_rdata[31:0]``
     -
     - out
     - west
   * - ``lnk_up_rec_valid``, ``lnk_up_rec_slot``, ``lnk_up_rec_data[38:0]``
     -
     - out
     - west
   * - ``lnk_up_grant``, ``lnk_up_run_start``, ``lnk_up_run_stop``, ``lnk_up_run_delay[3:0]``, ``lnk_up_bist_start``
     -
     - in
     - west
   * - ``lnk_up_busy``, ``lnk_up_bist_busy``, ``lnk_up_bist_fail[15:0]``
     -
     - out
     - west
   * - ``lnk_dn_*``
     -
     - the opposite of each ``lnk_up_*``
     - east
   * - ``wbr_si``, ``wbr_ret_out``
     - 1
     - in, out
     - west
   * - ``wbr_so``, ``wbr_ret_in``
     - 1
     - out, in
     - east
   * - ``wbr_shift_in``, ``wbr_capture_in``, ``wbr_update_in``, ``wbr_drive_in``
     - 1
     - in
     - west
   * - ``wbr_shift_out``, ``wbr_capture_out``, ``wbr_update_out``, ``wbr_drive_out``
     - 1
     - out
     - east
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``
     -
     - in
     - west
   * - ``test_mode_out``, ``scan_en_out``, ``scan_out[7:0]``
     -
     - out
     - east

The ``_out`` pins of the wrapper and test controls are buffered copies of the
matching inputs, for the outer partition. ``wbr_ret_out`` is a buffered copy
of ``wbr_ret_in``.

Lanes
-----

Each channel has 96 lane positions on each side. Position ``j`` is in group
``g = j div 12`` at place ``i = j mod 12``. Places 0 to 10 carry the 88
functional lanes (72 data and ECC, 16 command and address) and place 11 is
the spare of its group. The same numbering holds on the TSV side
(``tsv_rx``, ``tsv_tx``) and on the PHY side (``phy_rx``, ``phy_tx``).

Each lane is a pair of one-way signals on each side. ``phy_rx`` and
``tsv_tx`` carry the write direction (host to DRAM) and ``tsv_rx`` and
``phy_tx`` carry the read direction.

Lane values in this document are those at the top's ports, which carry the
true lane in every mode. The top places an INVx4 port cell between every lane
port and its partition pin, in both directions, because an inverter there
keeps the mission pass-through within its budget (``doc/spec.rst``, Timing
budgets). Every lane pin of ``lane_quad`` (``tsv_rx``, ``tsv_tx``,
``phy_rx``, ``phy_tx``) therefore carries the complement of its port's
value. If you verify ``lane_quad`` alone, the mission equations below hold
at its pins unchanged, since the pass-through does not invert. A test word or
an EXTEST word appears complemented at its output pins, and the boundary
cells and the comparators take the complement of what its input pins carry.

Remap
~~~~~

The remap of a channel is 32 bits, a 4-bit field ``R[g]`` for each group at
bits ``4g+3:4g``.

.. list-table::
   :header-rows: 1

   * - ``R[g]``
     - Meaning
   * - 0
     - No repair in group ``g``
   * - 1 to 11
     - Place ``p = R[g] - 1`` of group ``g`` is repaired
   * - 12 to 15
     - Not used. Treated as 0.

The same encoding is used in the channel's ``CH_REMAP`` register, in the
remap image, in the fuse array and on the repair pins, so that an
unprogrammed fuse (0) means no repair.

Mission pass-through
~~~~~~~~~~~~~~~~~~~~

With the lane test off and the boundary drive off, every output is a
combinational function of the inputs of the same channel and its remap. For
group ``g`` with repaired place ``p`` (or no repair) and place ``i``:

.. list-table::
   :header-rows: 1

   * - Output
     - Shifted when
     - Shifted value
     - Otherwise
   * - ``tsv_tx[12g+i]``
     - a repair is set and ``i > p``
     - ``phy_rx[12g+i-1]``
     - ``phy_rx[12g+i]``
   * - ``phy_tx[12g+i]``, ``i`` from 0 to 10
     - a repair is set and ``i >= p``
     - ``tsv_rx[12g+i+1]``
     - ``tsv_rx[12g+i]``
   * - ``phy_tx[12g+11]``
     - never
     -
     - ``tsv_rx[12g+11]``

With place ``p`` repaired, the failed TSV ``12g+p`` still carries
``phy_rx[12g+p]`` in the write direction, and the spare TSV carries the last
functional lane of the group. The PHY-side spare input ``phy_rx[12g+11]`` is
then unused. The DRAM dies must apply the same shift, which they receive on
the repair pins.

Every output crosses the same fixed chain of cells from its two possible inputs, in every mode. The outputs pass
through whenever either reset is asserted, whatever the test selects held
before (see Resets).

Test drive
~~~~~~~~~~

Two static selects put a test word on the lane outputs in place of the
pass-through:

.. list-table::
   :header-rows: 1

   * - Select
     - Set by
     - Drives
   * - boundary drive
     - WIR holding ``WS_EXTEST`` or ``WS_CLAMP`` (wrck domain)
     - ``tsv_tx`` and ``phy_tx`` from the boundary cells' update stages
   * - lane mode
     - ``CH_CONTROL.lane_mode`` of the channel (core domain)
     - ``tsv_tx`` and ``phy_tx`` from the channel's pattern generator

The boundary drive wins when both are set. Each select is forced off while
either reset is asserted. After a core reset alone the boundary drive returns
once both the second rising edge of ``wrck`` and the second rising edge of
``core_clk`` after ``core_rst_n`` rises have passed.

With lane mode on, ``phy_tx`` carries the generator word ``W`` with lane
``j`` on ``phy_tx[j]``. On the TSV side the word follows ``CH_CONTROL.test_remap``:
with it clear, ``tsv_tx[j] = W[j]`` for every position (the raw TSVs are
tested, as needed before repair); with it set, ``tsv_tx`` carries ``W`` through
the remap exactly as the mission path carries ``phy_rx`` (``tsv_tx[12g+i] =
W[12g+i-1]`` where shifted), so that a repaired stack can be tested through
its repair. With ``test_remap`` set, mask the spare place of every repaired
group (``CH_MASK`` bit ``12g+11``), because its TSV then carries the group's
last functional lane and the spare position has no word of its own.

Repair pins
~~~~~~~~~~~

Each channel has one ``tsv_rep_data`` and one ``tsv_rep_valid`` pin. Each
write of ``CH_REMAP`` (by the automatic load or by a register write) sends the
new 32-bit remap serially: ``tsv_rep_valid`` is 1 for exactly 32 consecutive
cycles and ``tsv_rep_data`` carries bit 0 first. Both pins are 0 otherwise. A
write that arrives during a send restarts the send with the new value. A core
reset stops a send and drives both pins to 0.

Both pins are driven by registers on ``core_clk`` in mission, test run and
wrapper access, and the DRAM dies must sample them on the stack's core clock.
Their budget is the TSV budget (355 ps outside the die) on ``core_clk`` in
these modes. The boundary drive of ``WS_EXTEST`` and ``WS_CLAMP`` does not
reach them, because the boundary register has no cell on the repair pins. In
scan shift the sender is clocked by ``wrck`` and the pins are timed at 4 ns.

Lane test
---------

Run timing
~~~~~~~~~~

A run is started and stopped by writing ``CONTROL`` (top registers). Every
channel whose ``CH_CONTROL.enable`` is 1 starts in the same cycle ``S``. At
the start the channel clears its sticky flags, fail counters, pending bits,
step count and ``CH_BINS_WRITTEN``, and loads both generators from
``CH_SEED``. A channel with ``enable`` 0 is not affected.

In cycle ``S + k`` (k from 0) the generator word ``W(k)`` is launched. The
generator goes on launching a word every cycle until ``CH_STATUS.busy`` falls,
past the last compare while the bins close and the records wait, and then
holds the word of the first cycle in which ``busy`` is 0. With
``CH_LATENCY = L`` (0 to 63), the word on the selected receive pins during
cycle ``S + k + L`` is compared against ``W(k)``. This comparison is step
``k``. The external loop must therefore return the word launched in cycle
``s`` on the receive pins during cycle ``s + L``, on the side chosen by
``CH_CONTROL.compare_side`` (0: ``tsv_rx``, 1: ``phy_rx``). With
``test_remap`` set and the TSV side chosen, the received word is taken through
the remap: logical lane ``12g+i`` is read from ``tsv_rx[12g+i+1]`` where the
mission path shifts it.

The run ends after step ``CH_STEPS - 1`` when ``CH_STEPS`` is not 0, or at a
stop. In a run without a step limit, ``CH_STEP_COUNT`` and the step fields
wrap at 2^20 steps. With lane mode on and no run, the lanes carry the word
that the generator holds (0 after a reset). A stop written in the top's
``CONTROL`` reaches every running channel in the same cycle. The last step
compared is the one received in the cycle in which the stop acts (``T + d``,
see Link between the spine and the partitions). The channel then closes its
open bin, empties its record queue and clears ``CH_STATUS.busy``.

Patterns
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``CH_CONTROL.pattern``
     - Word ``W(k)``, lane ``j``
   * - 0, walking one
     - 1 when ``j = k mod 96``, else 0
   * - 1, walking zero
     - 0 when ``j = k mod 96``, else 1
   * - 2, PRBS31
     - ``b[96k + j]``
   * - 3
     - as 2

The PRBS31 sequence follows the polynomial x^31 + x^28 + 1:
``b[n] = b[n-31] xor b[n-28]`` for n >= 31, with ``b[i] = CH_SEED[i]`` for i
from 0 to 30. A seed of 0 is replaced by ``0x7FFFFFFF``.

Compare, flags and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``j`` fails at step ``k`` when the received bit differs from ``W(k)[j]``
and ``CH_MASK`` bit ``j`` is 0. A failure sets the lane's sticky flag and
increments its fail counter, which saturates at ``2^FAIL_COUNT_WIDTH - 1``.
A step fails when any lane fails in it.

Fail bitmap
~~~~~~~~~~~

With bin size ``B`` (``CH_BIN.size_m1 + 1``, 2 to 256) and bin count ``N``
(``CH_BIN.count_m1 + 1``, 1 to 256), step ``k`` belongs to entry
``(k div B) mod N``. Each bitmap entry holds, over every step of the run that
belongs to it:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - fail vector, the OR of the lane failures
   * - 115:96
     - first failing step, the least failing step ``k`` (valid when the count is not 0)
   * - 127:116
     - count of failing steps, saturating at 4095

A bin closes after its last step, or at the end of the run with the steps
that it has (a partial bin). A bin with no step is neither closed nor written.
A stop that acts in the cycle that receives the last step of a bin therefore
adds no empty bin, and a stop that acts before step 0 is received writes no
entry. Each closed bin is merged into its entry by a read-modify-write of the
channel's 256x128 SRAM. On the first pass through
the entries (the first ``N`` bins of a run) the old content is taken as zero.
``CH_BINS_WRITTEN`` counts the entries written in this run, ``min(closed
bins, N)``. A read of an entry at or above that count returns zero, so that
nothing from an earlier run, a memory test or power-up is ever seen.

The bitmap is exact for every legal ``B`` and ``N``, including ``N = 1`` and
``B = 2``, where an entry is read again before its previous write has landed.
The last write of a run lands at most 7 cycles after the capture of its last
step.

Fail records
~~~~~~~~~~~~

A lane's first failure in a run makes a fail record. Records of one step and
one group are joined, so a whole channel failing in one step gives eight
records. Each record is 39 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 18:0
     - step, bits 18:0 of the step number
   * - 30:19
     - lane mask, bit ``i`` for place ``i`` of the group (bit 11 the spare)
   * - 33:31
     - group
   * - 37:34
     - global channel
   * - 38
     - delayed

Each channel holds a queue of four records and a pending bit per lane. The
queue takes at most one record a cycle, that of the lowest group with first
failures, so the other groups of a step that fails first in several groups go
pending and come as delayed records. A record that can't enter the queue in
the cycle after its step is compared leaves its lanes pending. Pending lanes
are queued later, in cycles without first failures and lowest group first, as
a record with ``delayed`` set, the step field holding the step count at the
time it is queued, and the mask holding the group's pending lanes. For every
run and every lane that failed, exactly one record names that lane. A record
without ``delayed`` carries the exact step of the lanes' first failure, and a
delayed one carries a later step. Sticky flags, counters and the bitmap are
exact whatever happens to records.

Records from all channels go to the fail log in the spine. Each partition
serves its four channels in turn. Arrival order at the log between channels
is free. Records of one channel arrive in the order in which they were
queued.

Fail log
~~~~~~~~

The fail log is a 2048x39 SRAM. Each arriving record is written at
``LOG_COUNT``, which then increments. When ``LOG_COUNT`` is 2048 an arriving
record is dropped, ``LOG_DROPPED`` increments (saturating at 65535) and
``STATUS.log_overflow`` is set. ``CONTROL.log_clear`` and a memory test clear
``LOG_COUNT``, ``LOG_DROPPED`` and the overflow flag. A record that arrives
in the cycle of a clear is kept as entry 0, so ``LOG_COUNT`` then reads 1. A run does not clear
the log, so successive runs append.

Link between the spine and the partitions
------------------------------------------

The link is a chain of registered hops: spine to inner partition to outer
partition. Partitions ``u_quad1`` (inner) and ``u_quad0`` (outer) form the
west chain, ``u_quad2`` (inner) and ``u_quad3`` (outer) the east chain. Every
``lnk_*`` output of a partition is registered. Partition pins ``lnk_up_*``
face the spine and ``lnk_dn_*`` face the next partition.

.. list-table::
   :header-rows: 1

   * - Bus
     - Signals
     - Rule
   * - request
     - ``req_valid``, ``req_write``, ``req_quad``, ``req_chan``, ``req_addr[10:0]``, ``req_wdata[31:0]``
     - Forwarded down unchanged one cycle later. The partition whose ``quad_id`` equals ``req_quad`` executes it.
   * - response
     - ``rsp_valid``, ``rsp_err``, ``rsp_rdata[31:0]``
     - Every request, read or write, gets exactly one response from its partition. The spine keeps one request outstanding.
   * - record
     - ``rec_valid``, ``rec_slot``, ``rec_data[38:0]``
     - A slot has ``rec_slot`` 1. A filled slot also has ``rec_valid`` 1, and an empty one ``rec_valid`` 0. See below.
   * - grant
     - ``grant``
     - Forwarded down one cycle later.
   * - run control
     - ``run_start``, ``run_stop``, ``run_delay[3:0]``
     - A partition that sees a pulse on its pins in cycle ``T`` with delay ``d`` (at least 1) acts in cycle ``T + d`` and forwards the pulse with ``d - 1``. A start acting in cycle ``T + d`` launches ``W(0)`` in the next cycle. The spine sends delay 2.
   * - memory test
     - ``bist_start``
     - Forwarded down one cycle later.
   * - status
     - ``busy``, ``bist_busy``, ``bist_fail[15:0]``
     - Registered OR of the partition's own state and the downstream value. A partition puts its four SRAM fail bits at ``bist_fail[4q+3:4q]``.

Record slots: the spine sends a grant down each chain every second cycle,
to the west chain in even and the east chain in odd cycles of its own
counter. At the outer partition the top connects ``lnk_dn_grant`` to
``lnk_dn_rec_slot``, so each grant comes back up the record bus as an empty
slot. A partition fills an arriving empty slot with a queued record and
forwards every other slot unchanged. At most one record reaches the fail log
in a cycle. The outer partition sees each slot first.

``busy`` is set while any channel of the partition is running, closing its
bins, or holds a queued record, and while the partition's record output
holds a record. Because ``busy`` and the records take the same hops, the spine
has received every record of a run when it sees ``busy`` fall.

The 1500 wrapper
-----------------

Serial port
~~~~~~~~~~~

The wrapper serial port follows IEEE 1500, as the die wrappers of *Test and
Debug Strategy for TSMC CoWoS Stacking Process based Heterogeneous 3D IC: A
Silicon Case Study* (section 4, DFT and Debug Architecture) use it. All of it
is on ``wrck``. Inputs are sampled on the rising edge
of ``wrck`` and ``wsp_wso`` changes after the rising edge, so the tester
samples it before the next rising edge.

.. list-table::
   :header-rows: 1

   * - Signal
     - Use
   * - ``wsp_select_wir``
     - 1 selects the WIR, 0 the register chosen by the instruction
   * - ``wsp_shift_wr``
     - shifts the selected register one bit toward ``wsp_wso``
   * - ``wsp_capture_wr``
     - loads the selected register's capture value
   * - ``wsp_update_wr``
     - loads the selected register's update stage
   * - ``wsp_wsi``, ``wsp_wso``
     - serial in and out
   * - ``wrstn``
     - wrapper reset, active low

Every register shifts from ``wsp_wsi`` into its most significant bit toward
bit 0, which drives ``wsp_wso``. The bit shifted in first ends in bit 0.

Note that ``wsp_wso`` changes after the rising edge of ``wrck``, where IEEE
1500 has it change on the falling edge. Every wrapper register is then on one
clock edge, which keeps the scan chains free of negative-edge flops, and the
4 ns output budget leaves the tester a full period to sample it.

Instructions
~~~~~~~~~~~~

The WIR is 3 bits. ``wrstn`` sets it to ``WS_BYPASS``. A capture of the WIR
loads the instruction it holds. A capture of the configuration WDR leaves it
unchanged. When capture and shift are asserted in the same cycle, the capture
wins.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register between WSI and WSO
     - Lanes
   * - 0
     - ``WS_BYPASS``
     - WBY (1 bit, captures 0)
     - pass-through
   * - 1
     - ``WS_EXTEST``
     - WBR
     - boundary drive
   * - 2
     - ``WS_CLAMP``
     - WBY
     - boundary drive
   * - 3
     - ``WS_PRELOAD``
     - WBR
     - pass-through
   * - 4
     - ``WP_CONFIG``
     - configuration WDR (64 bits)
     - pass-through
   * - 5
     - ``WP_STATUS``
     - status WDR (64 bits)
     - pass-through
   * - 6, 7
     - as ``WS_BYPASS``
     - WBY
     - pass-through

Boundary register
~~~~~~~~~~~~~~~~~

The WBR has 3072 cells, one for each lane position on each side of the 16
channels. The cell on TSV position ``j`` captures ``tsv_rx[j]`` and its update
stage drives ``tsv_tx[j]`` under the boundary drive. The cell on PHY position
``j`` captures ``phy_rx[j]`` and drives ``phy_tx[j]``. Update stages are
cleared by the wrapper reset. Capture and update act only under
``WS_EXTEST`` and ``WS_PRELOAD``.

The shift order from ``wsp_wsi`` is partition ``u_quad1``, ``u_quad0``,
``u_quad2``, ``u_quad3``, and inside each partition channel 0 to 3, lane
position 0 to 95, the TSV cell and then the PHY cell. WBR cell number ``n``
counts along that order from ``wsp_wsi``, so for partition order index
``r`` (0 for ``u_quad1``, 1 for ``u_quad0``, 2 for ``u_quad2``, 3 for
``u_quad3``), local channel ``c``, position ``j`` and side ``s`` (0 TSV, 1
PHY), ``n = 768r + 192c + 2j + s``. Cell 3071 is next to ``wsp_wso`` and is
shifted out first after a capture.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is the 64-bit configuration WDR at update:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - payload (write data)
   * - 47:32
     - address
   * - 51:48
     - tag, returned in the status WDR
   * - 55:52
     - opcode: 1 read, 2 write
   * - 63:56
     - CRC-8

The CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0,
no reflection and no final inversion, computed over bits 55 down to 0, most
significant bit first. As a check, the CRC of the bytes ``0x31`` to ``0x39``
("123456789") is ``0xF4``.

At the update of ``WP_CONFIG`` the packet is judged in this order, and the
first rule that matches decides:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - CRC wrong
     - dropped, ``crc_error`` set, CRC error count incremented
   * - core not ready (``core_ready`` 0)
     - refused, ``refused_not_ready`` set
   * - an earlier packet not yet taken by the core
     - refused, ``refused_busy`` set
   * - opcode not 1 or 2
     - dropped, ``bad_opcode`` set
   * - otherwise
     - accepted, handed to the core, ``response_valid`` cleared, accepted count incremented

A refused or dropped packet has no effect in the core. ``core_ready`` is 1
when the core is out of reset, the automatic remap load has finished, and
the command engine is idle. The core takes an accepted packet within 8 cycles
of ``core_clk`` plus 3 of ``wrck``.

Status WDR
~~~~~~~~~~

The status WDR is captured at ``wsp_capture_wr`` under ``WP_STATUS``. The
flags marked sticky, and the CRC error count, clear when they are captured.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - read data of the last response
   * - 35:32
     - tag of the last response
   * - 36
     - ``response_valid``, the last accepted packet has completed
   * - 37
     - ``response_error``, it completed with an error
   * - 38
     - ``core_ready``
   * - 39
     - ``packet_pending``, accepted and not yet taken by the core
   * - 40
     - ``crc_error`` (sticky)
   * - 41
     - ``refused_not_ready`` (sticky)
   * - 42
     - ``refused_busy`` (sticky)
   * - 43
     - ``bad_opcode`` (sticky)
   * - 44
     - ``remap_loaded``
   * - 47:45
     - 0
   * - 55:48
     - CRC error count, saturating at 255
   * - 63:56
     - accepted packet count, wrapping

Command outcome
~~~~~~~~~~~~~~~

A write completes with ``response_error`` 0 and read data 0 when it took
effect, and with ``response_error`` 1 when it was refused. A read completes
with the register's value, or with ``response_error`` 1 and data 0 when it
was refused. The refusals are:

.. list-table::
   :header-rows: 1

   * - Access
     - Refused while
   * - read of a bitmap entry
     - the channel is busy, or a memory test runs
   * - read of the fail log
     - any channel is busy, or a memory test runs
   * - write of a channel's ``CH_CONTROL``, ``CH_SEED``, ``CH_LATENCY``, ``CH_STEPS``, ``CH_BIN`` or ``CH_MASK``
     - that channel is busy
   * - ``CONTROL.run_start``, ``bist_start`` or ``alloc_start``
     - a run, a memory test, an allocation or a fuse operation is in progress
   * - ``CONTROL.fuse_program``
     - as above, or ``FUSE_ARM`` is not armed
   * - write of a read-only register or the bitmap
     - always

A write of ``CONTROL`` with more than one of ``run_start``,
``bist_start``, ``alloc_start`` and ``fuse_program`` set is refused as a
whole, including any other bit in it. A write of ``CONTROL`` with both
``run_start`` and ``run_stop`` starts the run, and its stop has no effect.
``CONTROL.fuse_load`` is always accepted: ``remap_loaded`` and ``core_ready``
fall at once, and the load starts when a running allocation or program
sequence has finished.

Every other register access is accepted during a run, including
``CONTROL.run_stop`` and status reads. An unmapped address reads 0 and
ignores writes without an error.

Address map
-----------

Addresses are 16 bits and select 32-bit registers. Bits outside a register's
fields read 0. Bit 15 is 0 for the spine and 1 for a partition.

Spine registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x59440100
   * - 0x0001
     - ``CONTROL``
     - W1P
     - bit 0 ``run_start``, 1 ``run_stop``, 2 ``bist_start``, 3 ``alloc_start``, 4 ``fuse_program``, 5 ``fuse_load``, 6 ``log_clear``. Reads 0.
   * - 0x0002
     - ``FUSE_ARM``
     - RW
     - writing 0xA5 arms the fuse program, any other value disarms. Reads 0xA5 when armed, else 0. Cleared after each program sequence and by a core reset.
   * - 0x0003
     - ``STATUS``
     - RO
     - bit 0 ``remap_loaded``, 1 ``run_busy``, 2 ``bist_busy``, 3 ``bist_done``, 4 ``bist_fail``, 5 ``alloc_busy``, 6 ``alloc_done``, 7 ``alloc_unrepairable``, 8 ``fuse_busy``, 9 ``fuse_done``, 10 ``fuse_blank``, 11 ``log_overflow``
   * - 0x0004
     - ``LOG_COUNT``
     - RO
     - records in the fail log, 0 to 2048
   * - 0x0005
     - ``LOG_DROPPED``
     - RO
     - records dropped since the last clear
   * - 0x0006
     - ``BIST_RESULT``
     - RO
     - bit ``c`` the bitmap SRAM of channel ``c`` failed, bit 16 the remap SRAM, bit 17 the fail log SRAM
   * - 0x0007
     - ``ALLOC_RESULT``
     - RO
     - bit ``c`` channel ``c`` has a group that can't be repaired
   * - 0x0010 + c
     - ``REMAP_IMAGE[c]``
     - RO
     - the staged remap of channel ``c``
   * - 0x0020 + c
     - ``ALLOC_GROUPS[c]``
     - RO
     - bits 7:0 the groups of channel ``c`` that can't be repaired
   * - 0x1000 + 2e + w
     - ``FAIL_LOG``
     - RO
     - entry ``e`` (0 to 2047), word ``w``: 0 gives record bits 31:0, 1 gives bits 38:32. An entry at or above ``LOG_COUNT`` reads 0.

Channel registers
~~~~~~~~~~~~~~~~~

A partition address is ``0x8000 + 0x2000q + 0x800c + offset`` for partition
``q``, local channel ``c`` and an 11-bit offset. Offsets 0x100 to 0x1FF
address the partition itself, whatever ``c`` is.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``CH_CONTROL``
     - RW
     - bit 0 ``enable``, bits 2:1 ``pattern``, 3 ``compare_side``, 4 ``test_remap``, 5 ``lane_mode``
   * - 0x001
     - ``CH_SEED``
     - RW
     - bits 30:0 PRBS31 seed
   * - 0x002
     - ``CH_LATENCY``
     - RW
     - bits 5:0 loop latency ``L``
   * - 0x003
     - ``CH_STEPS``
     - RW
     - bits 19:0 steps to compare, 0 runs until stopped
   * - 0x004
     - ``CH_BIN``
     - RW
     - bits 7:0 ``size_m1`` (bin size less one, 1 to 255, 0 is taken as 1 and reads back as 0), bits 15:8 ``count_m1`` (bin count less one)
   * - 0x005
     - ``CH_STATUS``
     - RO
     - bit 0 ``busy``, 1 ``done`` (a run has ended since the last start), 2 ``any_fail``
   * - 0x006
     - ``CH_STEP_COUNT``
     - RO
     - bits 19:0 steps compared in the current or last run
   * - 0x007
     - ``CH_BINS_WRITTEN``
     - RO
     - bits 8:0 entries written in the current or last run
   * - 0x008
     - ``CH_REMAP``
     - RW
     - the remap. Each write sends it on the repair pins.
   * - 0x010 to 0x012
     - ``CH_MASK[w]``
     - RW
     - lanes ``32w`` to ``32w+31``, 1 excludes the lane from the compare
   * - 0x014 to 0x016
     - ``CH_STICKY[w]``
     - RO
     - sticky fail flags of lanes ``32w`` to ``32w+31``
   * - 0x020 to 0x037
     - ``CH_COUNT[w]``
     - RO
     - fail counters of lanes ``4w`` to ``4w+3``, one per byte, the counter in the low bits
   * - 0x100
     - ``Q_BIST``
     - RO
     - bit 0 busy, 1 done, bits 7:4 the failing SRAMs, bit ``4+c`` for channel ``c``
   * - 0x101
     - ``Q_ID``
     - RO
     - ``quad_id``
   * - 0x400 + 4e + w
     - ``CH_BITMAP``
     - RO
     - entry ``e``, word ``w``: 0 to 2 the fail vector bits ``32w`` to ``32w+31``, 3 bits 127:96

All registers of a channel return to 0 at a core reset, except that
``CH_REMAP`` is then reloaded from the fuses.

Memory test
-----------

``CONTROL.bist_start`` starts the memory test of all 18 SRAMs at the core
clock. Each SRAM is tested with March C- (up w0; up r0 w1; up r1 w0; down r0
w1; down r1 w0; down r0) once with a solid background (all 0) and once with a
checkerboard background (0x55.. at even addresses and 0xAA.. at odd ones,
inverted where the element writes 1). A mismatch on any read sets the SRAM's
fail bit. The four SRAMs of a partition run in parallel, and the partitions
and the spine's two SRAMs run at the same time. ``STATUS.bist_done`` is set
when all have finished, and the result bits stay until the next test or a
core reset. The test clears the fail log, the staged remap image,
``STATUS.alloc_done``, ``STATUS.alloc_unrepairable``, ``ALLOC_RESULT``,
``ALLOC_GROUPS`` and every channel's ``CH_BINS_WRITTEN``, so that no test
pattern is ever read as a bitmap entry.

Spare allocation and fuses
--------------------------

``CONTROL.alloc_start`` reads every channel's sticky flags and remap and
stages a new remap for each channel in the 256x64 SRAM (entry ``c``: bits
31:0 the remap, bits 39:32 the unrepairable groups). For each group:

.. list-table::
   :header-rows: 1

   * - Group state
     - Result
   * - remap set to place ``p``, failing TSVs all within {``12g+p``}
     - keep ``p``
   * - remap set, any other TSV of the group failing
     - keep ``p``, group unrepairable
   * - no remap, no TSV failing
     - no repair
   * - no remap, only the spare failing
     - no repair
   * - no remap, exactly one place ``p`` of 0 to 10 failing, spare good
     - repair place ``p``
   * - no remap, two or more places failing, or one place and the spare
     - no repair, group unrepairable

The allocation reads the raw TSV result, so you run it after a lane test on
the TSV side with ``test_remap`` clear.

``CONTROL.fuse_program`` burns the staged image into the fuse array when
``FUSE_ARM`` holds 0xA5, ``test_mode`` and ``scan_en`` are 0. Rows ``2c`` and
``2c+1`` take the low and high halves of channel ``c``'s remap, and row 32
takes the signature 0x5A3C. Rows 0 to 31 are programmed first and the
signature last, so an interrupted first sequence leaves the array reading
blank. Program an array only once. A fuse can only be blown, so a second
sequence ORs its rows into those already burned. The staged image reads 0
after a core reset and from ``alloc_start`` or ``bist_start`` until an
allocation ends, so a program sequence without an allocation burns only the
signature. ``fuse_done`` is set at the end of a program sequence and cleared at
the start of the next.

Both strobes of the fuse array are gated off by ``test_mode``, ``scan_en`` and
a reset of both domains together, which asserts without a clock, and the
program strobe also needs the arm register. No scan pattern, and no power-up
state, can pulse them. A reset of one domain alone changes the strobes only at
``core_clk`` edges, so the array takes a launched program strobe whole, and a
core reset stops the sequence between rows. A reset of both domains that
asserts during a program strobe can cut it, so don't give one during a program
sequence (integration notes, Clocks and resets).

The remap is loaded from the fuses after every core reset, before any packet
is taken, and again on ``CONTROL.fuse_load``. If row 32 does not hold the
signature, every channel gets remap 0 and ``STATUS.fuse_blank`` is set. Each
channel's ``CH_REMAP`` is written in turn, which also sends it on the repair
pins. A channel is repaired from the cycle in which its own write lands, and
passes through without repair until then. ``remap_loaded`` is set when all 16
are written.

After a core reset the load has a fixed length. Counting the rising edges of
``core_clk`` after ``core_rst_n`` rises, the edge that sets ``remap_loaded``
is edge 233 (234 when the release falls inside the synchronizer's setup
window). That edge sets the core's own flag (``STATUS.remap_loaded``). The
status WDR's ``remap_loaded`` follows it through one register on ``core_clk``,
so the value that crosses rises one edge later, and then through a two-stage
synchronizer on ``wrck``. Channel ``c`` is written in its partition after edge
``27 + 13c`` plus the link hops, and the last channel's 32-cycle send on the
repair pins ends about 23 cycles after ``remap_loaded``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - core reset alone
     - Runs, memory test, allocation and fuse sequences stop. Every core register returns to its reset value. Lanes pass through unrepaired from the reset's assertion, without waiting for a clock edge, until the remap is reloaded. The handshake between the clock domains is cleared at both ends, so an accepted packet that the core has not finished is never executed again. It is not answered either: ``packet_pending`` and ``response_valid`` read 0, which tells you to send it again once ``core_ready`` is 1. The wrapper side keeps its WIR, WBR and sticky flags. A response that has reached the status WDR before the reset (``response_valid`` 1) stays there with its tag, read data and ``response_error``. ``core_ready`` reads 0 until the load ends, and packets updated meanwhile are refused.
   * - wrapper reset alone
     - The WIR becomes ``WS_BYPASS``, boundary update stages clear, the configuration and status WDRs clear. Every running channel stops as by ``run_stop``, and every channel's ``lane_mode`` is cleared, so the generators do not return when the reset ends. The handshake is cleared at both ends. A packet that the core had taken completes, but its response is not reported.
   * - either reset
     - The boundary drive and the lane mode are forced off at once, without a clock, so every lane passes through within 1.78 ns (two core periods) of the reset pin's assertion.

The handshake flags and their synchronizers are cleared asynchronously by
either reset, so that a clock that is stopped during the reset cannot leave a
request standing.

A reset ends for the logic behind it when its synchronizer releases, on the
second rising edge of that domain's clock after the reset pin rises. The
first access after that is served normally. On the wrapper side, the serial
port takes its first bit on the third rising edge of ``wrck`` after ``wrstn``
rises, so a stopped ``wrck`` must give two edges before you drive the port.
On the core side, a packet updated in the first ``wrck`` cycle after
``core_ready`` rises is accepted.

Test sequences
--------------

These sequences use the wrapper port and the lane pins alone. Each names the
testbench run (``tb/run.sh NAME``) that performs it on the RTL, and says where
that run covers it only in part.

Register access
~~~~~~~~~~~~~~~

Every sequence is built from three operations on the serial port:

#. Load an instruction: with ``wsp_select_wir`` at 1, shift the 3-bit code in,
   bit 0 first, then pulse ``wsp_update_wr`` for one ``wrck`` cycle and set
   ``wsp_select_wir`` back to 0.
#. Send a packet: with ``WP_CONFIG`` loaded, shift the 64-bit packet in, bit 0
   first, in 64 cycles of ``wsp_shift_wr``, then pulse ``wsp_update_wr``.
#. Take the response: with ``WP_STATUS`` loaded, pulse ``wsp_capture_wr`` and
   shift the status WDR out (bits 0 to 44 are enough when you do not need the
   counts). Repeat until ``response_valid`` is 1 with your packet's tag, then
   take the read data from bits 31:0 and ``response_error`` from bit 37.

For example, a write of ``CONTROL`` with ``run_start`` and tag 0 is the packet
0xC420000100000001. Below, "write ``A`` = ``V``" and "read ``A``" each stand
for one packet and its response, and every write must complete with
``response_error`` 0. "Wait for ``STATUS`` bits" means reading ``STATUS``
(0x0003) until they hold. Global channel ``n`` is local channel ``n mod 4`` of
partition ``n div 4``, so its registers are at ``CH(n) + offset`` with
``CH(n) = 0x8000 + 0x2000 (n div 4) + 0x800 (n mod 4)``.

Entering each mode
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Mode
     - Steps
     - Testbench run
   * - mission
     - Hold ``core_rst_n`` and ``wrstn`` low with ``test_mode`` and ``scan_en``
       at 0 and both clocks running. Release ``wrstn``, then ``core_rst_n``.
       Capture the status WDR until ``core_ready`` and ``remap_loaded`` are
       1. The WIR then holds ``WS_BYPASS`` and no channel has lane mode set.
     - every run starts so; ``mission`` checks the lanes
   * - lanetest
     - From mission, set ``enable`` and ``lane_mode`` in a channel's
       ``CH_CONTROL`` (see the lane test below). Write ``CH_CONTROL`` = 0 to
       go back.
     - ``patterns``
   * - wrapper
     - Load ``WS_PRELOAD``, pulse ``wsp_capture_wr``, shift the 3072 WBR bits
       to be driven, pulse ``wsp_update_wr``, then load ``WS_EXTEST``. Each
       capture then samples ``tsv_rx`` and ``phy_rx`` and each update drives
       ``tsv_tx`` and ``phy_tx``. Load ``WS_BYPASS`` to go back.
     - ``wrapper`` (sections PRELOAD, EXTEST, CLAMP)
   * - shift
     - Set ``test_mode`` to 1 and clock every register on ``wrck``. Shift
       with ``scan_en`` at 1 and capture with ``scan_en`` at 0, on the chains
       of the hand-off's scan description. To go back, set ``scan_en`` and
       ``test_mode`` to 0 and assert both resets, since the shift leaves scan
       data in every register.
     - not in this testbench; ``make top-scan-sim`` shifts every chain of
       the netlist and checks that no fuse strobe occurs

Lane test on one channel
~~~~~~~~~~~~~~~~~~~~~~~~

For channel ``n``, with the lanes looped back outside the block with a latency
of ``L`` cycles on the side that you compare:

#. Write ``CH(n)+0x001`` (``CH_SEED``), ``CH(n)+0x002`` (``CH_LATENCY``) =
   ``L``, ``CH(n)+0x003`` (``CH_STEPS``) = ``K``, ``CH(n)+0x004``
   (``CH_BIN``) and ``CH(n)+0x010`` to ``0x012`` (``CH_MASK``).
#. Write ``CH(n)+0x000`` (``CH_CONTROL``) with ``enable``, the pattern,
   ``compare_side``, ``test_remap`` and ``lane_mode``, for example 0x25 for
   PRBS31 compared on ``tsv_rx`` without the remap.
#. Write ``CONTROL`` (0x0001) = 0x1 (``run_start``).
#. Wait for ``STATUS.run_busy`` (bit 1) at 0.
#. Read ``CH(n)+0x005`` (``CH_STATUS``: ``done`` 1, ``any_fail``),
   ``CH(n)+0x006`` (``CH_STEP_COUNT`` = ``K``), ``CH(n)+0x014`` to ``0x016``
   (``CH_STICKY``) and ``CH(n)+0x020`` to ``0x037`` (``CH_COUNT``).
#. Write ``CH_CONTROL`` = 0 to give the lanes back to the pass-through.

Testbench: ``bist`` runs channel 0 alone (section "fail log and remap image
filled before the memory test") through steps 1 to 4, but checks only the fail
log's count there. Steps 5 and 6 are checked on runs of several channels at
once, in ``patterns``, ``bins`` and the last section of ``bist``.

Lane test on all 16 channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Do steps 1 and 2 above for every channel, then write ``run_start`` once. Every
enabled channel starts in the same cycle. Wait for ``run_busy`` at 0 and read
each channel's results as in step 5.

Testbench: ``patterns`` (section "lane test on all 16 channels" and the
results against the model), and ``workload`` with PRBS31 on both sides.

Reading the bitmap and the fail log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a run has ended, and with no memory test running:

#. Read ``CH(n)+0x007`` (``CH_BINS_WRITTEN``) = ``m``.
#. For each entry ``e`` below ``m``, read ``CH(n)+0x400+4e`` to
   ``CH(n)+0x403+4e``: words 0 to 2 hold the fail vector, word 3 bits 127:96
   of the entry.
#. Read ``LOG_COUNT`` (0x0004) = ``N`` and ``LOG_DROPPED`` (0x0005).
#. For each record ``e`` below ``N``, read ``0x1000+2e`` (record bits 31:0) and
   ``0x1001+2e`` (bits 38:32).
#. Write ``CONTROL`` = 0x40 (``log_clear``) before the next run if you want an
   empty log.

Testbench: ``patterns`` and ``bins`` read the bitmap entries and ``patterns``
the fail log, each against the model. ``records`` fills and overflows the log,
reads one entry from each run's block of 128 and the entries on both sides of
entry 1024, each of which must hold a record of the run that wrote it, and
clears the log.

Allocating spares
~~~~~~~~~~~~~~~~~

#. Run a lane test on every channel to be repaired, compared on ``tsv_rx``
   with ``test_remap`` at 0 and the spare places unmasked.
#. Write ``CONTROL`` = 0x8 (``alloc_start``).
#. Wait for ``STATUS.alloc_done`` (bit 6) at 1 and ``alloc_busy`` (bit 5) at 0.
#. Read ``STATUS.alloc_unrepairable`` (bit 7), ``ALLOC_RESULT`` (0x0007), and
   for each channel ``c`` ``REMAP_IMAGE[c]`` (0x0010 + ``c``) and
   ``ALLOC_GROUPS[c]`` (0x0020 + ``c``).

Testbench: ``repair`` (sections "raw TSV test" and "spare allocation").

Programming the fuses and the reload
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After an allocation, with ``test_mode`` and ``scan_en`` at 0:

#. Write ``FUSE_ARM`` (0x0002) = 0xA5 and read it back as 0xA5.
#. Write ``CONTROL`` = 0x10 (``fuse_program``).
#. Wait for ``STATUS.fuse_done`` (bit 9) at 1 and ``fuse_busy`` (bit 8) at 0.
   ``FUSE_ARM`` then reads 0.
#. Assert ``core_rst_n`` and release it. The lanes pass through unrepaired,
   and each channel sends its burned remap on its repair pins.
#. Capture the status WDR until ``core_ready`` and ``remap_loaded`` are 1.
#. Read ``STATUS``: ``remap_loaded`` 1 and ``fuse_blank`` 0. Read each
   channel's ``CH(n)+0x008`` (``CH_REMAP``), which must equal the
   ``REMAP_IMAGE`` value read after the allocation.

Testbench: ``repair`` covers this in part. Its section "fuse program" burns
the image and then reloads it with ``CONTROL.fuse_load`` written during the
program sequence, and reads back ``CH_REMAP`` of channels 0 and 2. Its last
section asserts ``core_rst_n`` in mission traffic and checks the reload at the
lanes, at the repair pins and in ``STATUS.remap_loaded``, but does not read
``CH_REMAP`` after that reset.

Memory BIST of all 18 SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With no run, allocation or fuse sequence in progress:

#. Write ``CONTROL`` = 0x4 (``bist_start``). ``STATUS.bist_busy`` (bit 2) is
   then 1.
#. Wait for ``STATUS.bist_done`` (bit 3) at 1 and ``bist_busy`` at 0. The
   2048-word fail-log SRAM takes longest, about 2 x 10 x 2048 core cycles.
#. Read ``STATUS.bist_fail`` (bit 4) and ``BIST_RESULT`` (0x0006), which is 0
   when all 18 pass.
#. Read ``Q_BIST`` of each partition at ``0x8100 + 0x2000q``: bit 1 done, bits
   7:4 its failing SRAMs.

The test clears the fail log, the staged remap image, the allocation's
results and every channel's ``CH_BINS_WRITTEN``, so read them before you start
it and run an allocation again after it.

Testbench: ``bist`` (sections "memory BIST with stuck bits in u_quad1's
bitmaps and the fail log" and "memory BIST of all 18 SRAMs passing"), also
run on the netlists of both levels by ``make netlist-sims``.
