Sagato-RCP interface
====================

This is what is seen at the ports and registers of ``sagato_rcp``. The
behaviour behind it is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - south
     -
   * - ``aclk``
     - in
     - 1
     -
     - south
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous assertion
     - south
     -
   * - ``aresetn``
     - in
     - 1
     - asynchronous assertion
     - south
     -
   * - ``rx_valid``
     - in
     - 1
     - ``clk``
     - west
     - 3.2 ns input
   * - ``rx_sample``
     - in
     - 56
     - ``clk``
     - west
     - 3.2 ns input
   * - ``rx_burst``
     - in
     - 28
     - ``clk``
     - west
     - 3.2 ns input
   * - ``afc_word``
     - out
     - 24
     - ``clk``
     - west
     - 3.2 ns output
   * - ``afc_update``
     - out
     - 1
     - ``clk``
     - west
     - 3.2 ns output
   * - ``trig_pulse``
     - in
     - 1
     - ``clk``
     - south
     - 3.2 ns input
   * - ``trig_prf``
     - in
     - 1
     - ``clk``
     - south
     - 3.2 ns input
   * - ``m_axis_tdata``
     - out
     - 64
     - ``aclk``
     - east
     - 4.0 ns output
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``aclk``
     - east
     - 4.0 ns output
   * - ``m_axis_tlast``
     - out
     - 1
     - ``aclk``
     - east
     - 4.0 ns output
   * - ``m_axis_tready``
     - in
     - 1
     - ``aclk``
     - east
     - 4.0 ns input
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12
     - ``aclk``
     - south
     - 7.2 ns
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_bready``,
       ``s_axil_arvalid``, ``s_axil_rready``
     - in
     - 1
     - ``aclk``
     - south
     - 7.2 ns
   * - ``s_axil_wdata``
     - in
     - 32
     - ``aclk``
     - south
     - 7.2 ns
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``aclk``
     - south
     - 7.2 ns
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - out
     - 1
     - ``aclk``
     - south
     - 7.2 ns
   * - ``s_axil_bresp``, ``s_axil_rresp``
     - out
     - 2
     - ``aclk``
     - south
     - 7.2 ns
   * - ``s_axil_rdata``
     - out
     - 32
     - ``aclk``
     - south
     - 7.2 ns
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - south
     -
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - south
     -
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - south
     -

Every output comes from a flip-flop and every input goes to one, so no
port-to-port path exists. Until scan is inserted, ``scan_out`` is driven low.

Input word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - ``rx_sample``
     - ``rx_burst``
   * - 13:0
     - H sample 0
     - burst sample 0
   * - 27:14
     - H sample 1
     - burst sample 1
   * - 41:28
     - V sample 0
     -
   * - 55:42
     - V sample 1
     -

Sample 0 is the earlier. Samples are 14-bit two's complement at 200 MS/s, two
to a word. ``trig_pulse`` and ``trig_prf`` are read only while ``rx_valid`` is
high. Words come at most four in any five cycles and are never held back.

AFC word
~~~~~~~~

``afc_word`` is the signed frequency offset of the last fitted burst from the
fit IF, in units of 2^-24 of the sample rate (11.92 Hz at 200 MS/s). It changes
only in the cycle in which ``afc_update`` is high, 70 cycles after the last
burst sample of the pulse. It is 0 after ``rst_n``.

Record stream
-------------

AXI4-Stream on ``aclk`` with ``m_axis_tdata``, ``m_axis_tvalid``,
``m_axis_tready`` and ``m_axis_tlast``. Each record is two beats, and
``m_axis_tlast`` marks the second. A beat moves on a rising ``aclk`` edge with
``m_axis_tvalid`` and ``m_axis_tready`` both high. ``m_axis_tvalid`` never
falls before its beat has moved, except when ``aresetn`` is asserted.

.. list-table:: Beat 0
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - power, Q8 base-2 logarithm, signed
   * - 31:16
     - differential reflectivity, Q8, signed
   * - 47:32
     - velocity: unfolded if bit 44 of beat 1 is set, else raw (16-bit phase)
   * - 63:48
     - width, Q8, signed, at least 0

.. list-table:: Beat 1
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - copolar correlation, Q8 base-2 logarithm, signed
   * - 31:16
     - differential phase, 16-bit phase, signed
   * - 40:32
     - gate number
   * - 42:41
     - trip minus 1
   * - 43
     - PRF flag of the block
   * - 44
     - unfolded
   * - 45
     - corrected by the neighbour check
   * - 47:46
     - zero
   * - 63:48
     - radial number, modulo 2^16

Records of one trip leave in gate order. The order between trips is free. A
record that finds the 16-record FIFO full is dropped whole and counted.

Registers
---------

AXI4-Lite on ``aclk``, 12-bit byte address, 32-bit data. Only aligned word
accesses are defined. Unmapped addresses read as zero and ignore writes. Every
response is OKAY. ``s_axil_wstrb`` selects the bytes written.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x52435000 + 16 REV + TRIPS
     - block identifier, metal revision ``REV`` in bits 7:4 and ``TRIPS`` in
       bits 3:0
   * - 0x010
     - ``GATE_LEN``
     - RW
     - 16
     - ``G`` in bits 8:0, 16 to 256
   * - 0x014
     - ``GATE_COUNT``
     - RW
     - 32
     - ``N`` in bits 9:0, 1 to 512
   * - 0x018
     - ``BLOCK_PULSES``
     - RW
     - 8
     - ``M`` in bits 9:0
   * - 0x01C
     - ``GATE_SHIFT``
     - RW
     - 8
     - ``S`` in bits 4:0
   * - 0x020
     - ``FIT_IF``
     - RW
     - 0x40000000
     - nominal IF, 32-bit frequency word per sample
   * - 0x024
     - ``UNFOLD``
     - RW
     - 3
     - ``NA`` in bits 2:0, 2 to 7
   * - 0x028
     - ``COMMIT``
     - WO
     - 0
     - bit 0: a 1 copies the configuration into the committed set
   * - 0x040 + 8(k-1) + 4f
     - ``RANGE_DELAY``
     - RW
     - 0
     - delay in words of trip ``k`` for PRF flag ``f``, bits 15:0
   * - 0x100
     - ``STATUS``
     - W1C
     - 0
     - sticky bits, below
   * - 0x104
     - ``DROPPED_WORDS``
     - RO
     - 0
     - words dropped at a full skid buffer, saturating
   * - 0x108
     - ``REJECTED_TRIGGERS``
     - RO
     - 0
     - triggers rejected while the fitter was busy, saturating
   * - 0x10C
     - ``DROPPED_RECORDS``
     - RO
     - 0
     - records dropped at a full FIFO, saturating
   * - 0x110
     - ``SKID_HIGH_WATER``
     - RO
     - 0
     - largest skid buffer occupancy in words, bits 8:0
   * - 0x114
     - ``RELEASE_LATENCY``
     - RO
     - 0
     - largest burst-to-release latency in cycles, bits 15:0, saturating
   * - 0x118
     - ``RADIALS``
     - RO
     - 0
     - radial numbers assigned since ``rst_n``, whether or not a record of
       the radial leaves, bits 15:0, modulo 2^16

RW registers from 0x010 to 0x07C are configuration, and reads return the
values as written. The ``clk`` domain never reads them directly. It uses only
the *committed set*, which a ``COMMIT`` write with ``s_axil_wstrb[0]`` set and
``s_axil_wdata[0]`` = 1 loads with every configuration register, whole, on the
``aclk`` edge that takes the write. Any other write to ``COMMIT`` does nothing,
and ``COMMIT`` reads as zero. A configuration write therefore takes effect only
after a ``COMMIT``, at the first block whose starting trigger is accepted after
it. A set that takes several writes is written in full and then committed
once, so no block runs with part of it. ``aresetn`` returns the configuration
registers and the committed set to the reset values of the table. Registers
from 0x100 on are status of the ``clk`` domain, reset by ``rst_n``. Reserved
bits read as zero. Values out of a field's range are stored as written and
are not clamped. A counter read returns the value at the ``aclk`` edge of the
read handshake. Each status register takes an event on a ``clk`` edge counted
from the edge that ends the event's cycle: ``DROPPED_RECORDS`` on that edge,
``STATUS`` bits 0 to 5, ``DROPPED_WORDS``, ``REJECTED_TRIGGERS`` and
``RADIALS`` on the next, and ``SKID_HIGH_WATER`` and ``RELEASE_LATENCY`` on the
one after (bit 6 is set on the copy edge itself, below). The events are the
input cycle of a dropped word or a rejected trigger, the release of a trigger
for bits 0 and 1 and ``RELEASE_LATENCY``, the release of a block's final pulse
for ``RADIALS``, the cycle of each occupancy for ``SKID_HIGH_WATER``, and the
cycle in which a record finds the FIFO full for ``DROPPED_RECORDS`` and bit 5.
For bit 2 it is the third lane advance after the release of the trigger that
ends the short pulse, so that bit needs three words after the trigger. After
``aresetn`` rises, ``s_axil_arready`` and the write path wake on the first
edge after the synchronizer releases, so the first transfer is taken at the
fourth ``aclk`` edge.

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Set when
   * - 0
     - a block ended before ``M`` pulses (short block)
   * - 1
     - a block ran past ``M`` pulses (long block)
   * - 2
     - a processed pulse ended before the gate window of some trip
       (short pulse)
   * - 3
     - a word was dropped
   * - 4
     - a trigger was rejected
   * - 5
     - a record was dropped
   * - 6
     - a new configuration is in use: the block set was copied from a
       committed set that no earlier copy carried (below)

``ID`` bits 7:4 hold the metal revision ``REV``: 0 in releases 1.0 and 1.1,
and 1 from release 1.2, whose change was made in the metal layers alone. At
``TRIPS`` = 2 ``ID`` reads 0x52435002 in releases 1.0 and 1.1 and 0x52435012
from release 1.2. Software that needs ``STATUS`` bit 6 reads ``REV`` first: an
earlier part reads bit 6 as zero.

Release 1.3 is a new layout of the release 1.2 function, made to draw less
power. Everything seen at the ports and registers is that of release 1.2,
``ID`` included (0x52435012 at ``TRIPS`` = 2), so software cannot tell the two
apart and needs no change. The integration notes, Revisions, say how a chip
team tells the two layouts apart.

``STATUS`` bit 6 tells software from which block on its radials carry a
configuration that it committed. A *copy* is the ``clk`` edge at which a
block's first trigger copies the committed set into the block set (the case
"``COMMIT`` and the trigger that starts a block" below). A copy *carries news*
when, since the previous copy,

* a ``COMMIT`` loaded the committed set on an ``aclk`` edge before the copy
  edge, or
* ``aresetn`` returned the committed set to its defaults, or
* ``rst_n`` reset the ``clk`` domain, and with it the block set, so that the
  copy is the first after ``rst_n``.

Bit 6 is set on a copy edge that carries news. It is sticky and
write-1-to-clear like bits 0 to 5: a ``STATUS`` write with
``s_axil_wstrb[0]`` set and ``s_axil_wdata[6]`` = 1 clears it on the first
``clk`` edge after the ``aclk`` edge that takes the write, in the same cycle
as the clear of bits 0 to 5. A return to the defaults by ``aresetn`` counts as
news because the blocks after it run with a set that changed, although
software did not commit it; a ``COMMIT`` written before the reset is lost with
the configuration registers, and the bit then marks the first block that runs
with the defaults. The first copy after ``rst_n`` counts because the ``clk``
domain keeps no record of the commits before the reset: after ``rst_n``
software learns from bit 6 that the committed set, with any ``COMMIT`` it
wrote, is in use, at the price of a set bit at the first block after
power-up, which software clears.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write address and data
     - A write is taken when ``s_axil_awvalid`` and ``s_axil_wvalid`` are
       both high. Either may come first. ``s_axil_awready`` and
       ``s_axil_wready`` rise together, for one cycle, on the first ``aclk``
       edge at which both valids are high and ``s_axil_bvalid`` is low. The
       write is taken on the next edge, where
       ``s_axil_bvalid`` rises, and ``s_axil_bvalid`` holds until
       ``s_axil_bready``. No new write is taken while ``s_axil_bvalid`` is
       high.
   * - Read and write of one register in the same cycle
     - The read returns the value before the write.
   * - Read and write handshakes in the same cycle
     - Both are taken. There is no priority between them.
   * - Read
     - ``s_axil_arready`` is high while no read data waits. ``s_axil_rvalid``
       rises on the edge after the address and holds until ``s_axil_rready``.
   * - Status bit set by hardware while software clears it
     - The clear acts on the first ``clk`` edge after the ``aclk`` edge that
       takes the write, with the mask in ``s_axil_wdata[6:0]`` under
       ``s_axil_wstrb[0]``. If hardware sets the bit in that cycle, the bit
       stays set. A clear written while ``rst_n`` holds the ``clk`` domain in
       reset has no effect.
   * - Configuration write without a ``COMMIT``
     - Reads return the new value. The committed set, and so every block,
       keeps the values of the last ``COMMIT``, or the defaults.
   * - Configuration write and ``COMMIT``
     - A ``COMMIT`` copies every configuration write taken before it.
   * - ``COMMIT`` during a block
     - The running block keeps its settings. The next block that starts takes
       the committed set whole.
   * - ``COMMIT`` and the trigger that starts a block
     - The block set is copied on the ``clk`` edge at the end of the trigger
       word's input cycle, the second ``clk`` edge after the word is on the
       ports. A ``COMMIT`` taken on an earlier ``aclk`` edge, at the start of
       the input cycle or before, reaches this block. A ``COMMIT`` taken on the copy edge
       or later does not, and reaches the next block start. The block never
       mixes the two sets. A trigger that can start a block is the first
       accepted after ``rst_n`` or one whose ``trig_prf`` differs from that of
       the last accepted trigger.
   * - ``COMMIT`` between the acceptance and the release of that trigger
     - The block keeps the set copied at the acceptance. The ``COMMIT``
       reaches the next block start.
   * - ``COMMIT`` at the copy edge of a block, or one ``clk`` cycle either side
     - Taken on the ``aclk`` edge one ``clk`` cycle before the copy edge (the
       start of the trigger word's input cycle): the block takes the new set
       and ``STATUS`` bit 6 is set on the copy edge. Taken on the copy edge or
       one ``clk`` cycle after it: the block takes the set before the
       ``COMMIT``, whose news waits, and bit 6 is set on the copy edge of the
       next block. Only one of the three can occur for a given copy, since
       ``aclk`` edges are two ``clk`` cycles apart.
   * - Two ``COMMIT`` writes between two block starts
     - The next block takes the set of the second. Bit 6 is set once, on its
       copy edge.
   * - Write of 1 to ``STATUS`` bit 6 on the edge where hardware sets it
     - The clear and the set fall on one ``clk`` edge: the bit stays set, as
       for bits 0 to 5. A clear one edge later clears it.
   * - ``rst_n`` alone while a ``COMMIT`` waits for its block, or while bit 6
       is set
     - Bit 6 is cleared as soon as the ``clk`` synchronizer asserts its
       synchronous reset, one ``clk`` edge before bits 0 to 5, and stays clear
       while it holds. The committed set, on ``aclk``, keeps
       the ``COMMIT``. The first copy after ``rst_n`` ends takes the committed
       set and sets bit 6, whether or not a ``COMMIT`` waited.
   * - ``aresetn`` alone while a ``COMMIT`` waits for its block, or while bit
       6 is set
     - Bit 6, in the ``clk`` domain, keeps its value. The ``aclk``
       synchronizer asserts its synchronous reset on an ``aclk`` edge A, and
       the committed set returns to its defaults on the next ``aclk`` edge,
       two ``clk`` edges after A; the ``COMMIT``'s values are lost. Every
       copy from that edge on, up to and including the first copy on a
       ``clk`` edge after the ``aclk`` edge at which the synchronizer
       releases, the second ``aclk`` edge after ``aresetn`` rises, carries
       news and sets bit 6. A copy on that edge carries news and keeps the
       window open. A copy on the edge where the committed set returns to its
       defaults still takes the old set, later ones the defaults.
   * - ``aresetn`` asserted just before the ``aclk`` edge that would take a
       ``COMMIT`` or a ``STATUS`` write
     - The write is taken whole or not at all. A ``COMMIT`` leaves the
       committed set old or new, never a mix, and a ``STATUS`` write clears
       every bit of its mask or none. No response follows, since
       ``s_axil_bvalid`` is held low from the moment ``aresetn`` falls. This
       holds when the master's valids fall with ``aresetn`` too.
   * - Access in the first cycle after a reset ends
     - After ``aresetn``: the first write, a ``COMMIT`` or a ``STATUS``
       clear among them, is taken at the fourth ``aclk`` edge at the earliest
       and acts as any other. After ``rst_n``: a ``STATUS`` read returns bit 6
       as 0 until the first copy; a ``COMMIT`` taken before that copy
       reaches it.
   * - Gate length, gate count or a range delay changed at a block start
     - The block's radial carries a clear, so the unfolder forgets the
       radials before it. A block B radial is then not paired, and no radial
       is checked against one of the old layout. No status bit is set. A return to the defaults by ``aresetn`` counts as a
       change.
   * - Trigger after the final pulse of a block (long block)
     - ``STATUS`` bit 1 is set and a discard is marked. The block's radial
       has already left unchanged, so only the unfolder's pairing forgets it:
       the next radial carries a clear.
   * - Wide counters
     - Every counter is at most 32 bits and is read in one access, so no
       value is read in halves.
   * - Two trips' gates at the velocity store
     - Each gate reads and writes its own half of the entry through the bit
       mask. The order between trips is free and neither half is disturbed.
   * - SRAM slots of a gate
     - Each single-port store is read once and written once per gate. Gates
       come at most once every 16 cycles, so the write of one gate ends before
       the read of the next.
   * - FIFO full while a record arrives
     - The record is dropped whole, the counter steps and ``STATUS`` bit 5 is
       set. A record is never split.
   * - Trigger while the fitter is busy
     - The trigger is rejected and counted, and the word is kept as an
       ordinary word.
   * - Word at a full skid buffer
     - The word is dropped and counted. A dropped trigger word is not
       accepted.

Derivative sagato_rcp_t1
------------------------

``sagato_rcp_t1`` is ``sagato_rcp`` with ``TRIPS`` = 1. Its ports, with their
widths, clocks, edges and budgets, the input word, the AFC word, the record
format, the register handshakes and the reset rules are those given above.
What differs is below.

Identity
~~~~~~~~

``ID`` reads 0x52435011: the block identifier in bits 31:8, the metal
revision 1 in bits 7:4 and ``TRIPS`` = 1 in bits 3:0. ``sagato_rcp`` reads
0x52435012, so software tells the two apart by ``ID`` bits 3:0, which give
the number of trips whose records it will receive. Bits 31:4 are the same in
both. A write to ``ID`` is ignored, as in ``sagato_rcp``.

Registers
~~~~~~~~~

.. list-table:: Registers that differ at TRIPS = 1
   :header-rows: 1

   * - Address
     - Name
     - ``sagato_rcp``
     - ``sagato_rcp_t1``
   * - 0x000
     - ``ID``
     - 0x52435012
     - 0x52435011
   * - 0x048
     - ``RANGE_DELAY``, trip 2, flag 0
     - RW, reset 0
     - unmapped
   * - 0x04C
     - ``RANGE_DELAY``, trip 2, flag 1
     - RW, reset 0
     - unmapped

Every other address keeps the access, reset value and fields of the register
map above. ``RANGE_DELAY`` of trip 1 stays at 0x040 (flag 0) and 0x044
(flag 1), and 0x040 + 8 ``TRIPS`` to 0x07C are unmapped (0x050 to 0x07C in
both blocks). 0x048 and 0x04C act
as every other unmapped address. A read returns zero whatever was written. A
write is taken with the usual handshake and an OKAY response on
``s_axil_bresp``, and changes nothing: the word still reads zero, a
``COMMIT`` copies only trip 1's delays into the committed set, and no block
start sees a change of gate layout. ``STATUS`` bit 2 counts the gate window of
trip 1 alone, ``D[1][f] + N*G`` words. ``BLOCK_PULSES`` is legal from 2.

Record stream
~~~~~~~~~~~~~

Every record is of trip 1, so bits 42:41 of beat 1 are zero. Records leave
radial by radial, in the order of their radial numbers, and each radial in gate
order, so the order of all records is fixed. Each gate gives one record of two
beats. Gates come at most once every 16 ``clk`` cycles, so the records need
at most 0.125 beats a ``clk`` cycle, a quarter of the stream's 0.5. The
FIFO, the drop of whole records at a full FIFO, ``DROPPED_RECORDS`` and
``STATUS`` bit 5 are unchanged.

Rates
~~~~~

The input, the skid buffer, the burst fitter and the lane control are those of
``sagato_rcp``. Words at four in five cycles are taken with no drop,
``afc_update`` comes 70 cycles after each pulse's last burst sample, every
release comes within 104 cycles of that sample, and ``SKID_HIGH_WATER`` stays
at or below 104 words. ``DROPPED_WORDS``, ``REJECTED_TRIGGERS``,
``SKID_HIGH_WATER`` and ``RELEASE_LATENCY`` keep their meaning.

Requests that meet at TRIPS = 1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write to 0x048 or 0x04C, then ``COMMIT``
     - The next block start copies the same layout as before, no radial
       carries a clear and no ``STATUS`` bit is set. A block B radial after
       such a ``COMMIT`` pairs with the block A radial before it.
   * - Read and write of 0x048 or 0x04C in the same cycle
     - The read returns zero, before and after the write.
   * - Two trips' gates at the velocity store
     - Cannot occur. Trip 1 alone reads and writes half 0 of each entry.
