Design review
=============

The plan was reviewed against the statement of work and the kit's SRAM and cell
data before design work, and again later by reading the plan alone. Each row
below is a failing case that held for the plan, with the fix that the
specification now carries and the test or run that covers it. DR-13 and DR-14
were fixed in the RTL after the outline was frozen, and the layout was built
again on the same outline. DR-16 to DR-20 are the hazards of the release 1.2
change (``STATUS`` bit 6 and the metal revision), listed when it was
specified, and the runs written for them. DR-21 to DR-24 are those of the
clock gates of release 1.3, listed the same way. DV-1 to DV-6 are the findings
on the plan of the derivative ``sagato_rcp_t1`` (TRIPS = 1), made before its
RTL first ran at one trip. Bench runs are named by their ``+test`` argument
(``tests/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Dual-PRF with PRT_A = 640 and PRT_B = 800 words. Trip 2's gate n lies
       160 words further out in block B than in block A, so the unfolder pairs
       velocities of different ranges.
     - serious
     - A range delay for each trip and PRF flag, and a gate counter in each
       lane, so gate n of every trip covers one range in both blocks.
     - ``unfold``: trip-2 targets at known ranges with unequal PRTs,
       checked against the model and the expected unfolded velocity
   * - DR-2
     - Correlator, moments and unfolder advanced only by arriving gates, so
       the last gates of a radial wait for the next block and a write-back
       lands on a later read.
     - serious
     - Valid-qualified pipelines that drain on their own, a read-modify-write
       sequencer, clock gates enabled while any stage is valid, a last-gate
       flag with every gate.
     - ``unfold``: every record of every radial, then 4,000 idle cycles in
       which the last radial must leave
   * - DR-3
     - Reset released in mid-block. Counting blocks by M from the first
       trigger pairs pulses of two PRTs forever after. A repeated flag pairs
       with stale velocities.
     - serious
     - A block starts at each flag change, M is a check, short and long blocks
       are discarded with a status bit, and pulses wait for the first flag
       change after reset.
     - ``blocks``: reset in mid-block, a repeated flag, a short and a long block
   * - DR-4
     - A reset of one domain with a record half sent. Emptying a beat FIFO
       drops ``tvalid`` before the handshake or leaves a lone beat.
     - serious
     - A FIFO of whole records with an output record register. A reset
       empties whole records, and ``rst_n`` alone lets the record on the
       stream finish.
     - ``resets``: each reset alone in mid-record with ``tready`` stalled, an
       access in the first cycle after each reset, both at minimum length
   * - DR-5
     - A second trigger during capture or fit holds the lanes at its entry
       until the next real pulse, and an overflow that drops a trigger word
       makes the next release use words a pulse old.
     - serious
     - The fitter accepts a trigger only while idle and counts rejected ones.
       Entries and staged words carry a pulse tag and a release needs equal
       tags. A dropped trigger word is not accepted.
     - ``triggers``: early triggers during capture and fit. An overflow can't
       be forced from the ports: occupancy is bounded at about 104 words (the
       specification's "Rates and limits"), which every run's
       ``SKID_HIGH_WATER`` reading shows
   * - DR-6
     - A gate window that ends at the last word before the next trigger stays
       in the lanes through the hold and is finished with the next block's
       settings.
     - moderate
     - Trigger, flag and tag travel down the lanes with the data, and each
       unit copies its settings when the marked word reaches it. A pulse too
       short for its window sets a status bit.
     - ``config``: a change at every block boundary and a window that ends
       at the trigger
   * - DR-7
     - The first radial after reset reads velocities that the store never
       held, so RTL, model and gate-level runs from random starts differ.
     - serious
     - A-valid and last-valid flags for each trip in flip-flops, cleared by
       ``rst_n`` and by a discarded block.
     - ``blocks`` (first radial with either flag), sign-off's gate-level runs
       from random starts
   * - DR-8
     - At a PRT of 400 cycles the plan's 720-cycle condition for no drop was
       wrong. The real limit, the fitter's single capture buffer, was not
       stated.
     - moderate
     - Peak occupancy stated for any PRT. Shortest trigger spacing set by the
       fitter.
     - ``workload`` at short PRTs near the spacing, ``triggers`` below it
   * - DR-9
     - TRIPS = 3 is nearest 105,000 cells but its die is over 7 mm2. The
       ceiling also allows 2.62 mm2 of synthesized cells at TRIPS = 2.
     - moderate
     - TRIPS is the value nearest 105,000 cells among those whose outline
       fits under 7 mm2.
     - first synthesis at TRIPS = 1, 2 and 3, ``runs/synthesis_trips.rst``
   * - DR-10
     - Burst samples are real. After mixing to baseband the image at minus
       the sum of IF and carrier remains, so the lag-1 product of a 51 MHz
       burst at a 50 MHz IF has an angle near plus or minus 90 degrees
       instead of 1.8, and the AFC word never follows the magnetron.
     - serious
     - A four-sample boxcar after the mixer, with nulls at a quarter and a
       half of the sample rate, removes the image and decimates by four. The
       lag-1 angle is then four samples' phase advance.
     - ``model/test_model.py`` (fitted offset against known burst
       frequencies), ``workload`` (AFC words against the model)
   * - DR-11
     - Each pulse's fitted frequency running over the whole PRT turns the gate
       phase by 360 x (f(p+1) - f(p)) x T between pulses. At 0.5 ms, 1 kHz is
       a whole Nyquist interval.
     - serious
     - One NCO frequency for every pulse and lane of a block, loaded at the
       block's first release. Each pulse loads only its fitted phase.
     - ``model/test_model.py`` (gate phase stable at range under frequency
       jitter), ``config`` (a new fit IF in every block, records against the
       model)
   * - DR-12
     - ``rst_n`` asserted asynchronously just before an ``aclk`` edge changes
       the FIFO write pointer while the read side samples it, and
       ``aresetn`` can clear configuration while ``clk`` shadows copy it. In
       the two or three edges before a synchronous reset acts, the registers
       that the other domain reads, and the clock gates in front of them,
       sample signals that the asynchronous reset, or the master's valids
       falling with ``aresetn``, are changing: a record, the write pointer, a
       counter or the committed set can take a mix of old and new bits.
     - serious
     - Each domain's registers that the other domain reads take a reset that
       is synchronized on assertion as well as release, so every such change
       happens on a clock edge and is timed. In front of them, a wide value
       passes a register without asynchronous reset whose valid is cleared
       at once, and a one-bit register decides a take: records through a
       stage, counters from registered events, the committed set as two
       banks and a select, the clear mask loaded an edge before its toggle
       (specification, Clocks and resets).
     - ``resets`` (each reset alone, starting in an even and in an odd
       ``clk`` cycle), ``make reset-tear`` (each register whose input the
       assertion changes takes either value, bit by bit, and records, the
       committed set and ``STATUS`` are checked), sign-off timing of every
       path between ``clk`` and ``aclk``, which are related clocks
   * - DR-13
     - Block A runs with ``N`` = 100 and the host writes ``N`` = 200 during
       it. Block B's gates 100 to 199 pair with store entries that block A
       never wrote and leave as good unfolded velocities. A new ``G`` or range
       delay pairs gate ``n`` with a velocity of another range.
     - serious
     - A block start whose copied ``G``, ``N`` or range delays differ from
       the last block's gives its radial a clear, which clears A-valid and
       last-valid of every trip before pairing. A return to the defaults by
       ``aresetn`` counts as a change.
     - ``layout``: a new ``N``, a new ``G``, a new range delay and an
       ``aresetn`` in mid-block, each block checked for unpaired records,
       then pairing again with the layout unchanged
   * - DR-14
     - A new setting takes two or more register writes, and a block can start
       between them, so a radial runs with a set that was never written (new
       ``G`` with old ``N``).
     - serious
     - Writes go to the written set, and ``COMMIT`` copies it whole into the
       committed set. The block set is the committed set copied in one
       ``clk`` cycle at the acceptance of the block's first trigger, and the
       fit and the lanes use only that copy.
     - ``commit``: a block start between two writes, with the commit after
       both; ``registers``: a write without a commit, and a commit at the
       edge of a block start
   * - DR-15
     - The radar sends ``M + 1`` pulses before the flag changes. The radial
       has already left when the extra pulse shows that the block was long,
       and the FIFO can't withdraw it.
     - moderate
     - None needed in the RTL. "Blocks and pulses" settles it: the extra pulse
       sets the long-block status bit and marks a discard, the radial that
       left stands, and only the pairing forgets it.
     - ``blocks``: a long block, with the status bit and the next radial's
       clear checked against the model
   * - DR-16
     - Software reads ``STATUS`` bit 6 on a release 1.1 part, which reads
       it as zero, and waits forever for a new configuration.
     - moderate
     - ``ID`` bits 7:4 hold the metal revision, 1 from release 1.2, so ``ID``
       reads 0x52435012 at ``TRIPS`` = 2. Software reads it before it uses
       bit 6.
     - ``commit_edges``: ``ID`` read in mid-traffic; every run reads ``ID``
       at its end
   * - DR-17
     - A ``COMMIT`` taken on the ``aclk`` edge one ``clk`` cycle before a
       block's copy edge, on it, or one cycle after it. If bit 6 is set on
       a copy that does not take the ``COMMIT``, software marks the wrong
       radial as the first with its configuration.
     - moderate
     - The interface description states for each of the three edges which
       set the block takes and on which copy edge bit 6 is set, and the bit
       is set on the copy edge itself.
     - ``commit_edges``: a ``COMMIT`` on each of the three edges in
       mid-traffic, the gate count of every radial, and ``STATUS`` read on
       the ``aclk`` edges either side of a copy edge
   * - DR-18
     - Two ``COMMIT`` writes between two block starts, or a ``STATUS`` clear
       of bit 6 on the edge where a copy sets it. A second record of news
       sets the bit again at the block after, and a clear that wins hides
       the new configuration.
     - moderate
     - One record of news, taken whole by the next copy. A set on the edge
       of a clear wins, as for bits 0 to 5.
     - ``commit_edges``: two ``COMMIT`` writes between two block starts, a
       clear on the set edge and one ``clk`` edge later
   * - DR-19
     - ``rst_n`` alone while a ``COMMIT`` waits for its block or while bit
       6 is set. The ``clk`` domain loses its record of the ``COMMIT``, and
       the first block after the reset runs with that set unmarked.
     - moderate
     - Bit 6 is cleared when the ``clk`` synchronous reset is asserted, one
       edge before bits 0 to 5, and the first copy after ``rst_n`` always
       sets it.
     - ``commit_resets``: ``rst_n`` with a ``COMMIT`` waiting, with bit 6
       and bit 4 set (read in the cycles after each synchronizer edge), and
       a ``STATUS`` read and a ``COMMIT`` in the first cycle after it ends
   * - DR-20
     - ``aresetn`` alone while a ``COMMIT`` waits or while bit 6 is set, and
       a block start on the edge at which the committed set returns to its
       defaults. The blocks after the reset run with the defaults, which
       software did not commit, with nothing to show it.
     - moderate
     - Bit 6 keeps its value through ``aresetn``. Every copy from the edge
       at which the defaults return, up to the first after the synchronizer
       releases, carries news. A copy on that edge keeps the old set.
     - ``commit_resets``: ``aresetn`` with a ``COMMIT`` waiting and bit 6
       set, with bit 6 set alone, with a copy on the edge of the defaults
       and one ``clk`` cycle before it, and a read or a ``STATUS`` clear in
       the first cycle after it ends
   * - DR-21
     - A gated register whose own enable is high in a cycle where its gate's
       enable is low, such as a FIFO entry decoded from another pointer than
       the write's. The write is lost, and the record leaves with an old
       word.
     - serious
     - Every gated register keeps its own enable in the RTL, and its gate's
       enable is that enable or the OR of those of the registers behind it.
     - ``make prove-release``: the RTL proved equal to release 1.4's,
       register by register, with each gate taken as an enable, outside the
       registers that the reset mend changed, which include the FIFO entries
       (``scripts/prove_release_changes.txt``; release 1.3's run proved every
       register against release 1.2); every bench run on the RTL and on the
       netlists; ``make reset-tear``, whose records check sees every entry
       the output register loads
   * - DR-22
     - A gate that is shut while the chains shift. The 2,900 registers
       behind the new gates hold, and every chain through them breaks.
     - serious
     - Every gate, the spare groups' included, takes ``scan_en`` on its test
       input.
     - ``make scan-sim`` on the final netlist, which also checks that every
       gate's test input comes from ``scan_en``
   * - DR-23
     - A gate's enable that arrives late. A gate sits ahead of its branch
       and its latch closes at the rising edge of its own clock pin, which
       comes earlier than at the registers, so its enable has less time than
       theirs. One from ``lane_advance`` would eat into the margin of the
       lane paths.
     - moderate
     - No new gate takes its enable from ``lane_advance``. The gated trees
       are built first, and each gate stands at the centre of its
       registers.
     - sign-off's ``slack`` in ``func`` and ``scan_shift`` at both corners,
       which times each gate's enable pin
   * - DR-24
     - A metal-only ECO that takes a spare flip-flop and leaves its group's
       gate shut. The flip-flop is never clocked.
     - moderate
     - An edit that takes a spare flip-flop ties its group's ``GATE`` high
       through a spare inverter, or to an enable (integration notes, Spare
       cells).
     - ``make rehearsal``, whose edit does so, and sign-off's ``equiv`` on
       its result (``runs/eco_rehearsal_2.rst``)
   * - DV-1
     - The wrapper ``sagato_rcp_t1`` puts ``u_rcp.`` in front of every
       instance, so the reset crossings' targets and the lane path check's
       patterns match nothing. A configuration that includes a
       file with ``design`` set cannot name its own design file.
     - serious
     - The prefix is one setting of each level (``prefix`` in
       ``signoff/LEVEL.toml``), which the crossings, the flow and the check
       scripts take. A pattern that
       matches nothing fails. ``signoff/block.toml`` holds what both levels
       share; each level's configuration names its design file and folders.
     - ``runs/signoff_7.rst``: crossings matched both reset crossings below
       ``u_rcp.``; each check script
       failing on a pattern that matches nothing (``make check-clocks-selftest``,
       ``check-lane-paths-selftest``, ``check-floorplan-selftest``,
       ``check-spares-selftest``, ``scan-sim-selftest``,
       ``four-state-selftest``, ``equiv-selftest``,
       ``power-breakdown-selftest``)
   * - DV-2
     - An outline from cell counts scaled by trips left 2% under the die
       limit, because the fitter, the skid buffer and the clock gates do not
       scale with trips.
     - serious
     - The outline is derived from a routed trial at one trip and frozen
       before closure; the routed layout is held at 66% within 1%.
     - ``runs/floorplan_t1.rst`` (trial and derivation, specification
       "Derivative sagato_rcp_t1", Outline); ``make check-utilization
       LEVEL=sagato_rcp_t1``: 65.6%
   * - DV-3
     - "16 scan chains of about 590": chains stay within one clock domain.
     - serious
     - Chain lengths are stated by domain: one chain of 385 on ``aclk``,
       fifteen of 612 or 613 on ``clk``.
     - ``make scan-sim LEVEL=sagato_rcp_t1`` on the final netlist, all 16
       chains
   * - DV-4
     - A bench written from the specification alone cannot check the
       registers that TRIPS = 1 unmaps, nor ``ID``.
     - moderate
     - The specification and the interface description state TRIPS = 1 at
       the ports (``ID`` 0x52435011, trip 2's range-delay words read 0 and
       ignore writes, trip 1's records only).
     - ``registers`` of ``tb/sagato_rcp_t1_tb.sv``: every word from 0x000 to
       0x1FC, the unmapped ones included, and ``ID``
   * - DV-5
     - The project's own figures in the pending list carry no level name, so
       one level's rows would overwrite the other's.
     - moderate
     - Rows carry the level's name (``sagato_rcp/...``,
       ``sagato_rcp_t1/...``).
     - ``signoff/pending`` at release 1.4
   * - DV-6
     - ``cells`` = 126,000 lets a netlist built at TRIPS = 2 (126,423 cells)
       pass the size check.
     - minor, not adopted
     - ``cells`` stays at twice the estimate at one trip. A TRIPS = 2 build
       is caught by the die limit, the SRAM count and the bench.
     - goal ``die_area_um2``; LVS against six SRAMs; the bench, which fails
       on a copy of the wrapper at TRIPS = 2 (``tests/README.rst``)
