FLORES-UDP design review
========================

The plan was reviewed against the requirements before design work began, and a
second time from the plan and the requirements alone. Each row gives a case that failed on the plan, the fix now
in the FLORES-UDP specification or the FLORES-UDP interface manual, and the
testbench run or flow run that covers it. Bench runs are named by their
``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 34 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - R5 written at cycle 0, R4 at cycle 1, pair R4:R5 read at cycle 2. A
       bypass by whole pair takes the upper half from the R4 write and loses
       R5.
     - serious
     - The bypass selects each 32-bit half from the stage half masks.
     - ``pipe``: half writes at distances 1 to 5 read by an ALU operation, an
       operand read and a bulk copy
   * - R2
     - A multiply at cycle 0 is complete only at the end of cycle 5. An
       operation issued at cycle 3 loads its operands when no bypass source
       holds the product.
     - serious
     - The multiply-to-use latency is four cycles, and only finished results
       are bypassed. Earlier readers get the older value.
     - ``pipe``: dependent operations at distances 1 to 6 after ``MUL`` and
       ``MULS``
   * - R3
     - A read five cycles after its producer meets the write on the same
       macro edge, and the macro's behaviour there was not stated.
     - moderate
     - The macro model returns the old word, and W2 holds the previous write
       as a bypass source.
     - ``pipe``: a read at distance 5
   * - R4
     - Two walkers' last requests taken in one cycle free two slots through a
       one-bit return, and one credit is lost for good.
     - serious
     - An always-on counter adds every return of a cycle and sends one
       ``iss_credit`` pulse a cycle.
     - ``credits``: two last requests and a rejected copy in one cycle
   * - R5
     - A power cycle or a lone ``tc_reset`` returns credits that the scheduler
       already holds, giving up to 16 for eight slots.
     - serious
     - The scheduler's count is zero from the setting packet. The counter is
       cleared during ``tc_reset`` and loaded with 8 when the configuration
       bit clears.
     - ``power`` and ``credits``: power cycle and ``tc_reset`` in mid-traffic,
       each followed by a credit count and a full load of copies
   * - R6
     - With ``tck`` stopped, ``trst_n`` resets nothing, and a run bit that
       powers up at 1 starts March C- under traffic.
     - serious
     - A run starts only on a rising edge of the synchronized run bit, and
       the edge detector is loaded during ``rst_n``. ``trst_n`` resets the
       TAP at once (row F1).
     - ``mbist``: run bit left at 1 through ``rst_n``; ``resets``: ``trst_n``
       with ``tck`` clocked in mid-run
   * - R7
     - With isolation on after ``rst_n``, the descriptor fail bits leave
       through clamps that hold 0, and a faulty descriptor macro passes.
     - serious
     - Fail-bit clamps hold 1. The copy-engine test bit runs the descriptor
       collars, and a run without it reports them as failed.
     - ``mbist``: planted descriptor fault with and without the test bit
   * - R8
     - On power-up ``fill_ready`` is high during ``tc_reset``, and an accepted
       beat is then discarded.
     - serious
     - ``fill_ready`` is low while ``tc_reset`` or isolation is on.
     - ``power``: fill held through ``tc_reset``, first beat taken in the
       first cycle after it
   * - R9
     - A copy between the two beats of a refill mixes old and new halves, and
       after MBIST the valid bits stand over zeroed macros.
     - moderate
     - Half-written bits, and a descriptor MBIST run holds ``udp_copy`` in
       reset, which clears every valid bit.
     - ``refill``: a copy between the beats and a copy after a descriptor
       MBIST run, both rejected
   * - R10
     - Three walkers carry 1.5 requests a cycle and cannot fill both ports.
     - moderate
     - Four walkers.
     - ``workload``: ``copy_gbps``
   * - R11
     - The 50 ps macro hold time takes up to five buffers for each of 1,680
       macro inputs, missing from the cell budget.
     - moderate
     - Cell count compared with 50,000 after the allowance, room left at the
       macro pin edges, macro clocks on the register tree.
     - synthesis and placement cell counts in the run table
   * - R12
     - Eight bump sites over the outline give two per supply, against the
       drop limit.
     - serious
     - Bump rows over the register-file pairs and the copy-engine region, pads
       feeding the straps under them, M8 and M9 sized from a bump-map
       estimate, and the drop shared as 2.1% and 0.3%.
     - drop estimate on the placed grids; ``ir`` at both levels with the sum
       of the levels
   * - R13
     - The copy-engine clock runs during the whole ``tc_reset``, which is the
       off period, and the ``tc_off`` mode describes a state never reached.
     - moderate
     - The clock gate has its own configuration bit, cleared before the rail
       goes down and set before isolation is cleared.
     - ``power``: clock bit seen in the status word and no copy-engine
       activity with it off; ``tc_off`` case analysis on that bit

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 34 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``tck`` parked and ``trst_n`` low at power-up, an unreset TAP
       copy-engine test bit forces isolation off while VDD_TC is off, and a
       ``trst_n`` during a descriptor run would end the override mid-run.
     - serious
     - The override is a ``clk`` flop that ``rst_n`` clears and only a run
       start sets, capturing the test bit. Fail bits are captured before it
       drops.
     - ``resets``: power-up with ``tck`` never clocked, isolation on and no
       request; ``mbist``: ``trst_n`` in mid-run
   * - S2
     - A 16-byte chunk mask cannot mark bounds between elements (2-byte
       elements with c0 = -1, or a row 40 bytes wide).
     - serious
     - Each request carries the first and last in-bounds byte of its window and
       an empty flag.
     - ``bounds``: halo and right edge; the model's copy vectors
   * - S3
     - A descriptor MBIST right after power-up starts unreset walkers with the
       clamps open, and the end of the override returns eight extra credits.
     - serious
     - The run clocks the reset with the clamps closed, then releases only the
       collars and the fail-bit clamps. Credits load only when the
       configuration bit clears.
     - ``mbist``: descriptor run after power-up, then a normal ``tc_reset``
       clear with exactly eight credits
   * - S4
     - A copy issued after both beats of a refill were taken reads the old
       descriptor while the beats wait in the fill buffer.
     - moderate
     - Valid and half-written bits change when a beat is taken, and buffered
       halves are forwarded to a lookup, the newest first.
     - ``refill``: a copy right after the second beat
   * - S5
     - Credits already in flight when ``tc_reset`` is set are counted by the
       scheduler, and the release then adds eight more.
     - serious
     - The scheduler ignores ``iss_credit`` from the setting packet to the
       clearing one, which follows at least eight cycles later.
     - ``credits``: ``tc_reset`` in mid-traffic with returns in flight
   * - S6
     - With a box split over both ports, its last request can leave while an
       earlier one waits on a stalled port.
     - serious
     - Each walker is tied to one port, walkers 0 and 2 to port 0 and 1 and 3
       to port 1, and requests of a walker stay in order.
     - ``backpressure``: one port stalled, last request never before an
       earlier one of its box

Found in verification
---------------------

These cases were found by the testbench against the design and settled in the
specification. Neither changed the architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 34 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A ``CONFIG`` that clears the copy-engine clock bit in mid-traffic
       freezes a walker with its request offered, and the arbiter takes the
       same request again in every cycle. Commands and fill beats on their way
       into ``udp_copy`` are lost.
     - serious
     - The clock stops one cycle after the bit clears, the clamps close and
       reopen with the clock, and ``fill_ready`` is low while the bit is 0. A
       paused engine resumes where it stopped.
     - ``power``: clock bit cleared and set again in mid-traffic, every box
       complete and eight credits after it
   * - V2
     - A ``COPY`` issued in the cycle in which a beat of its own descriptor is
       taken: the specification counted only earlier beats, and the design
       used the beat.
     - moderate
     - The interface manual now counts the beat of the issue cycle, as the
       design and the reference model do.
     - ``fill_race``
   * - V3
     - A status read followed one cycle later by a ``CONFIG`` returned the
       configuration after that ``CONFIG``.
     - moderate
     - The status word is taken in the ``RDSTAT``'s I cycle.
     - ``resets``, ``power``, ``mbist``: status reads next to ``CONFIG``
   * - V4
     - The gate-level runs of the final top netlist failed from the first
       configuration packet on, because the testbench wrote ``iss_*`` from
       class methods and Verilator 5.046 updated a gate behind ``iss_valid``
       only after the flops had taken it.
     - serious (testbench)
     - Every input is driven from a module process that copies values the
       methods prepare. No design change.
     - sign-off gatesim on the final netlist, 96 runs
   * - V5
     - The isolation check reported a control output unknown in every cycle
       of the final netlist while every output was 0, because Icarus read
       stale bits in ``$isunknown`` of a concatenation.
     - moderate (check)
     - Each control output is tested alone.
     - isolation check on the final netlist, and its open-clamp bad case

Change reviews
--------------

Changes to the architecture after the RTL freeze are reviewed in the same way,
by a reviewer who had no part in them.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 34 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The BIST bus stage in every collar, reviewed from the requirements
       and the changed specification alone. Five statements
       were missing from the specification: the handover of the macro pins
       in the cycle after a run, the compare's alignment with a write in the
       next cycle, the stage's reset and clocking with the copy-engine clock
       stopped, the descriptors' state after a run, and when the fail bits
       are captured.
     - moderate (specification)
     - The Test section now states each of them. The design needed no change:
       the compare already takes its flag from a second flop, and the
       scheduler and the fill clamp keep functional accesses out of the
       handover cycle.
     - ``mbist`` runs of the bench, the MBIST check on the final netlists
   * - E1
     - Release 1.2 (descriptor bit 441), reviewed from the requirements and
       the changed specification and interface manual alone. The
       specification said that release 1.2 is built from the patched copy,
       gave no start database and nothing that the ECO must keep, while the
       top keeps release 1.1's database, whose tree is balanced to the
       partition's clock insertion delay. A rebuilt partition would pass.
     - serious (specification)
     - The Release 1.2 section of that release's specification named
       release 1.1's routed ``udp_copy``
       database as the start and what may change. The ECO's sign-off
       configuration holds a frozen table on that database (ports, pins,
       pin order, outline, placement, clock tree), with the new cells
       excepted.
     - ``frozen`` in the sign-off of ``udp_copy_eco``
   * - E2
     - A descriptor written for release 1.1 with bit 441 at 1, which release
       1.1 ignored (the copy vectors hold two such descriptors), gives
       unswizzled addresses on release 1.2 without any error.
     - moderate (interface)
     - The interface manual says that software written for release 1.1 must
       clear bit 441, and that bits 511:442 are written as 0. The design is
       as specified.
     - ``copy_model`` and ``bounds`` runs of the patched bench, whose
       vectors carry descriptors with the bit at 0 and at 1
   * - E3
     - The views that change with the partition (GDS, netlist, Liberty,
       parasitics, timing model, chain file) were not listed, and the scan
       check read release 1.1's chain file by default, so it failed on the
       ECO netlist with 7,426 flops against 7,414 in the chains.
     - minor (specification)
     - The Release 1.2 section of that release's specification listed the
       views written again and those that
       stay. The ECO writes its own chain file, which the checks on the ECO
       netlists are given.
     - scan checks of both levels in ``make signoff`` on the ECO netlists
   * - E4
     - The descriptor register was said to load every field on the lookup's
       edge. It loads in the cycle after the macro read, and only the
       defined fields.
     - minor (specification)
     - Reworded in the Descriptor table section.
     - none needed
   * - E5
     - The interface manual stated the rule for a fill that meets a box in
       flight three times over for ``swizzle_off`` alone, which suggested
       that other fields behave differently.
     - minor (interface)
     - One sentence now says that ``swizzle_off`` follows the descriptor
       read rule like every field.
     - ``refill`` and ``fill_race`` runs of the patched bench
   * - F1
     - With ``tck`` parked, ``trst_n`` low and a BIST_CTRL scan with the run
       bit left in Exit1-DR, the first two ``tck`` edges after ``tck``
       restarts moved the TAP to Update-DR and set the run bit, because
       ``trst_n`` reached the TAP only through its synchronizer. March C-
       then ran under traffic, and with the copy-engine test bit
       ``udp_copy`` was reset under traffic.
     - serious
     - ``trst_n`` clears the TAP state, the instruction and the BIST_CTRL run
       bit at once through ``udp_reset_sync``, and only the release waits two
       ``tck`` edges.
     - ``trst_stopped``, ``trst_release``
   * - F2
     - ``fill_ready`` was high in cycle a + 2 of an ``rst_n`` assertion, in
       which the synchronized reset already clears the fill input register,
       so the beat taken then was lost. It was also unknown at power-up
       until the configuration flops were reset.
     - serious
     - The ``fill_ready`` clamp also closes on the synchronized reset.
     - ``fill_reset``
   * - F3
     - With every BIST_CTRL bit cleared at once by ``trst_n``, a ``trst_n``
       within about two ``clk`` cycles of the Update-DR that sets the run bit
       let the run start with an empty mask, which reported a pass for a run
       that tested nothing.
     - moderate
     - Only the run bit clears at once. The mask, algorithm and test bits
       clear on the first ``tck`` edge in Test-Logic-Reset.
     - ``trst_start``
   * - F4
     - A TAP reset with ``tck`` parked in Shift-DR left the last shift bit
       on ``tap_tdo``, where the interface manual gives 0.
     - minor
     - ``tap_tdo`` is gated by the TAP reset.
     - ``trst_tdo``
   * - F5
     - The 23 flops with an asynchronous reset are off the scan chains, so
       scan reaches neither the TAP controller's state and instruction
       logic nor the run bit's path into the MBIST controller.
     - moderate (test)
     - None in the design, because the kit has no scan flop with an
       asynchronous reset. A mux in front of the set-reset flop would put
       them back on the chains and is not built.
     - the MBIST check on the final netlist drives the TAP; no scan test
