Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it and who worked concrete cases through it. A second set of cases was found later by reading the plan and the requirements. Each finding below names the failing case, its severity, the fix that the specification now carries, and the test or run that covers it. Bench runs are those of the top-level testbench, named by their ``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1. A table of 256 or fewer entries filled from index 0 sits in one bank. At full rate that bank is read in every cycle, a commit never finds a free cycle and ``reg_ack`` never returns.
     - serious
     - After 16 cycles of waiting, each slice that owes the write starts no packet until a thread reaches a packet boundary, and the top skips one next-hop lookup. The bank comes from the index's low bits. The bound is part of the reference model.
     - ``commit_bound``
   * - 2. Four walks of 6, 5, 4 and 3 entries sent to one slice five cycles apart end in consecutive cycles with two-beat headers. The two-window completion queue overflows, a slot never completes and the block stalls for good.
     - serious
     - A thread whose walk ends keeps its window and starts nothing until the queue has room.
     - ``backpressure``
   * - 3. After a register-domain reset a late acknowledge is taken for the next request; a register reset mid-crossing tears the request fields; a core reset after one slice wrote a commit leaves the copies unequal.
     - serious
     - The core reports a busy level, and the register side issues nothing after its reset until busy and acknowledge are low. Request and staging registers have no reset. A commit cut by a core reset is carried out again in every copy.
     - ``reg_reset``, ``core_reset``
   * - 4. ``rst_n`` falls just before the edge that writes a control word, the synchronized reset clears the pending-write state at once, and macro pins move inside their setup window in one slice only.
     - serious
     - The synchronized reset is used only as a synchronous input to flops, and no reset reaches a macro pin except through a flop.
     - netlist query that no macro input has a reset in its fan-in (planned with the first routed netlist); sign-off crossings check of the reset
   * - 5. At a window of 160 bytes the plan gave 20 reorder macros and a third beat that the ports do not have.
     - serious
     - Sixteen reorder macros and two beats counted from the window's end at every window size. The window is used from 64 to 128 bytes.
     - first synthesis cell count and the chosen window, in the runs record
   * - 6. Forcing the length to zero for the ECO ahead of the length subtract adds 130 to 150 ps to the decode stage.
     - serious
     - The length is forced in stage 2, where the control word joins the context.
     - ECO sign-off timing and the base revision's decode slack, in the runs record
   * - 7. Lengths 33 to 63 had no outcome.
     - minor
     - They end the walk with error code 3.
     - ``errors``
   * - 8. A scan capture could be reset by a shifted synchronizer value.
     - minor
     - ``scan_mode`` selects the reset pins past the synchronizers.
     - scan shift simulation, four-state reset check
   * - 9. ``scan_en`` was held constant in both modes, so its tree was never timed.
     - minor
     - The mode ``shift`` times ``scan_en`` as an input with a 4.0 ns budget.
     - sign-off timing in the mode ``shift``
   * - 10. A core reset alone can cut a header after its first beat.
     - minor
     - The interface states it, and the integration notes require the neighbours to be reset with ``rst_n``.
     - ``core_reset``
   * - 11. A read decoded in the cycle a commit is accepted had no outcome.
     - minor
     - Acceptance is the cycle the pending-write register becomes valid, and such a read returns the new entry. The ``tbl_*`` paths have equal depth.
     - ``commit_accept``
   * - 12. One long list caps throughput through the 64 slots.
     - minor
     - The interface states the condition beside the throughput figure.
     - ``long_list``
   * - 13. The decode budget left out the macro's derated setup, clock OCV and an early macro clock.
     - minor
     - 792 ps at the pins, less the control macros' clock offset.
     - placed timing report of the decode path, in the runs record
   * - 14. A thread could read another thread's control word.
     - minor
     - Each bank's control word is registered and selected in stage 2 by the bank number carried in the context.
     - ``long_walks`` (lists that change bank at every entry)
   * - 15. The dispatcher ignored free threads and could queue behind four long walks.
     - minor
     - Thread credits, preferring a slice with a free thread.
     - ``long_walks``
   * - 16. The kit's two-port register file model has single-port pins, and its SRAM models OR a write into the old word.
     - minor
     - Own models with the Liberty pin names, named in the sign-off macro tables, and no row read in the cycle it is written.
     - sign-off macros check, gate-level simulation
   * - 17. The top's outline and strip height depend on the slice's measured area.
     - minor
     - The top keeps 696 um and its ends absorb a narrower slice.
     - floorplan check script
   * - 18. Fifteen top chains could not hold 32 slice chains evenly.
     - minor
     - Sixteen ``clk`` chains of two slice chains each and a seventeenth for ``reg_clk``.
     - scan shift simulation

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19. The reset synchronizer's output falls at any time in a cycle, and the rest of the logic samples it as data. Some flops take the reset an edge later than others, and a flop that drives a next-hop bank's pins can settle late and write a damaged row. The register domain has the same fault.
     - serious
     - Two ordinary flops follow each synchronizer, so assertion and release both reach the logic on a clock edge as a timed synchronous input.
     - ``core_reset``, ``reg_reset``; sign-off crossings and timing of the reset register
   * - 20. After a core reset cuts a commit between the control and data writes, ``desc_ready`` rises at once and a walk reads the new length with the old bytes before the commit is redone.
     - serious
     - After a core reset, a hold register keeps ``desc_ready`` low until the commit engine has settled: at once with no request, or once a requested commit has been accepted by every copy.
     - ``core_reset``
   * - 21. A core reset shorter than the register side's synchronizer, during the acknowledge phase, lets the core start the old commit again after the register side has taken its acknowledge, so the next commit's acknowledge is answered by the old one and the next commit is lost.
     - serious
     - The core stays in reset for 32 cycles after the synchronized release, long enough for the register side to lower its request.
     - ``core_reset`` (short pulse in the acknowledge phase)
   * - 22. The plan did not say how long ``reg_ack`` lasts or whether ``reg_req`` must fall between requests, so a host could take one acknowledge for two requests.
     - serious
     - The interface states the full four-phase handshake and its fastest legal sequence.
     - ``regport``

Review of the specification
---------------------------

The specification, with the changes listed at the end of this page, was reviewed against the requirements in the same way. Cases that held: the result path loses, repeats or misplaces no beat; one header per cycle holds in steady state with a slice able to offer a beat every third cycle; the pending queue never overflows and the dispatcher cannot deadlock; the acknowledge bound recomputes to about 157 cycles; the reset edges 4, 36 and 37 and the register handshake are consistent; the decode budget, the outline arithmetic and the scan chain count hold.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23. If the core's request synchronizer were reset, it would read 0 in the first cycle after a core reset, the hold register would clear, and a walk could read a control word that the reset left old beside bytes that it left new.
     - serious
     - The specification states that no synchronizer flop is reset, so the core sees the true request level when it leaves reset. The RTL's synchronizers have no reset.
     - ``core_reset`` (reset during a commit held by single-bank traffic)
   * - 24. If the busy and acknowledge synchronizers were reset, the register side would leave its wait state at once after its reset, and the acknowledge of an older commit would be taken for the next one.
     - serious
     - As above: the synchronizers are not reset.
     - ``reg_reset`` (reset during a held commit, then a new commit)
   * - 25. The reset value of the core's acknowledge level was not stated. Kept through a core reset, it would leave the register side waiting for ever.
     - serious
     - The acknowledge and busy levels are cleared by a core reset, and the reason for the stretch is stated in terms of the request level.
     - ``core_reset`` (short pulse in the acknowledge phase)
   * - 26. The slice had no port budgets and no pin order, and the result path across the strip had no budget.
     - serious
     - The slice's budgets are derived in the constraints document, the ``res_data`` pin order is stated in the floorplan, and the repeaters are counted at the top.
     - sign-off timing at both levels and flat timing across them
   * - 27. ``hdr_ready`` reaches clock gates spread along 550 um of the south edge.
     - minor
     - The path is budgeted at about 490 ps in the specification.
     - sign-off timing of the ``hdr_ready`` input
   * - 28. The sizing rule had no floor or ceiling, and ``CONFIG`` named a fixed window.
     - minor
     - The usable range is 64 to 128 bytes, with the reason, and ``CONFIG`` reports the window size.
     - ``regport``
   * - 29. The long-list and back-pressure rows counted 64 descriptors, leaving out the descriptor buffer.
     - minor
     - Corrected to 65.
     - ``long_list``
   * - 30. ``STATUS`` bit 0 (busy) could never read 1, because the port serves a read only after a commit has been acknowledged.
     - minor
     - ``STATUS`` is removed, and its address reads zero.
     - ``regport``
   * - 31. The core reset's assertion latency was not stated.
     - minor
     - ``desc_ready`` and ``hdr_valid`` fall at the fourth edge after ``rst_n`` falls, and earlier transfers are normal ones.
     - ``core_reset``
   * - 32. A reset of both domains during one commit can leave the copies of the entry unequal, with no redo.
     - minor
     - Not fixed in hardware: the interface states that such an entry must be committed again. Clearing the request only through the handshake would need a further state on the register side for a case that needs two resets at once.
     - none; stated in the interface
   * - 33. A request held across a register-domain reset can be carried out twice.
     - minor
     - Stated in the interface. The second commit writes the same entry.
     - none; stated in the interface
   * - 34. The slice's legal ``res_ready`` pattern was not stated.
     - minor
     - The interface states that the top never grants a slice in two consecutive cycles or in the cycle after that.
     - ``backpressure`` and the cycle-by-cycle comparison
   * - 35. The macro timing figures rest on a typical-only view, and the slice height did not add up.
     - minor
     - Both are stated as such in the specification.
     - none

Review of the top outline for release 1.1
-----------------------------------------

The plan's outline for release 1.1 (656 x 328 um) was reviewed for its budgets. The findings and what the release does with them:

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36. The busiest cut of the strip runs through reorder pair 4, under the channel between slices 1 and 2. At 640 x 320 um about 1,220 wires would need 67% of the M6 tracks and the M4 tracks above the pair, against 43% in release 1.0.
     - serious
     - The outline is 656 x 328 um (about 58%), with 672 x 336 um as the step back. The pairs stay side by side and the next-hop banks leave the strip for the east end of the slice row.
     - the global-route congestion map at the middle of the strip, in the record of run r26
   * - 37. The smaller outline has fewer bumps for the same load, and a first-order scaling of release 1.0's 1.76% gave 2.08 to 2.30%, over the top's 2.0% share; the outline was judged on routing and timing alone.
     - serious
     - The bump rows start 10.8 um above the south edge, so the outline takes 124 bumps a rail (release 1.0: 128 and 132). The static drop on the placed design is a third gate before detailed routing.
     - the drop estimate on the placed design and sign-off's ``ir`` check, in the records of runs r26 to r28
   * - 38. Two by two next-hop banks left 11.4 um for their channel and halos at 640 um.
     - minor
     - At 656 um the end of the slice row is 52.7 um wide; the banks stand two by two with a 12 um channel between the columns and 7.1 um to slice 3.
     - the floorplan check (keep-outs, the banks' place)

Changes after the review
------------------------

The specification fixes details that the plan left open. Two of them change the plan's rule that every signal crossing the top's strip is registered at both ends. ``res_data`` goes from the slice's result register through the top's write mux into the reorder macros in one cycle, and ``res_ready`` is used by the slice directly, so the top keeps no copy of four 512-bit beats. A slice can then offer a new beat every third cycle, against one every fourth that the throughput case needs. ``pkt_ready`` returns one pending-queue credit per cycle in place of a ready level.

Review of the 1.15 GHz grade for release 1.3
--------------------------------------------

The plan for a faster grade (``clk`` at 0.869 ns, signed off on the layout of the 1.05 GHz grade) was
reviewed against the budgets. These are the review's findings 24 to 30, numbered on from the lists above:

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39. The slices' registers were to move later to help their inputs while the inputs' hold pads were trimmed. An offset gives the inputs its setup but spends the same hold at FF, and takes it from the result beats, which close only with an offset of 5 ps or less (23 ps in release 1.2).
     - serious
     - The offset is set level on sign-off's wires from both crossings in flat timing: the top's clock aims the slices' registers 22 ps ahead of its own on the tree stage's estimate, which put them 23 ps after on extracted wires in release 1.2. Hold is trimmed against flat timing at FF.
     - the path groups of run r37 and flat timing at both periods in run r39
   * - 40. The hold pad at the slice's table inputs served slice 0's short bus but sat in all four instances (+28 ps of hold and +12 ps of setup at one pin).
     - serious
     - The slice's port budgets are the envelope over its four instances, measured in flat timing (``scripts/slice_budgets.tcl``), with a minimum input delay of 40 to 80 ps where it was 0. The slice keeps no pad at its inputs, and the top's hold repair pads a short bus against the slice's timing model.
     - flat hold at FF and the slice's input slack at both grades, run r39
   * - 41. The 1.05 GHz slice configurations were to stay as released while the grade changed the slice's budgets and clock offset, so one grade could read a pin short of hold that the other passes.
     - serious
     - Both grades' constraints are one file per level and mode, which differ only in the ``clk`` period that each configuration names; the budgets are derived once, in ps, and read by both.
     - equal hold figures of both grades at each level, run r39
   * - 42. The levers acted on the crossings and not on the ECO revision's stage 2 path (-59 ps at 0.869 ns), whose spares are already SLVT with strong drives.
     - serious
     - The base is closed at 0.869 ns, so its stage 2 logic and the cells around the spares are sized for the faster clock; the revision's spares are those of release 1.2.
     - the trial revision on the base's global route and the revision's sign-off at both grades, runs r38 and r39
   * - 43. Balancing the reorder memories to the mean was not neutral: the latest memory captures its writes about 145 ps after the middle of the range.
     - minor
     - Each reorder memory's write clock is delayed by the tree stage from its write slack, up to 40 ps and only where the write hold leaves room; the read clock stays on the register tree.
     - the result-beat and reorder-read path groups at both grades, run r39
   * - 44. ``hdr_ready`` read -1 ps at 0.869 ns, and the plan said that no port path depends on a far fanout.
     - minor
     - The header registers' clock gates are clocked up to 35 ps later, within the 5% of the period that a port register may stand from the mean, and the router's repair closes every path within reach; the specification's sentence is corrected.
     - the ``hdr_ready`` path group at both grades, run r39
   * - 45. Flat timing (+42.4 ps, about -41 ps at 0.869 ns) was not named for the grade.
     - minor
     - Flat timing runs at both periods for both revisions, and its worst group is part of the deficit list.
     - flat timing in runs r37 and r39

Review of the memory clock gating for release 1.5
-------------------------------------------------

The plan to gate each macro clock pin for power was reviewed against the floorplan, the cycle timing and the power goals. These are the review's findings 31 to 35, numbered on from the lists above:

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46. One gate per reorder half cannot stand beside its memories. The eight macros of a half are one per pair, spread over about 505 um of the south edge, so one gated net would run up to 250 um each way and give eight memories one arrival, while release 1.3 closed the result beats only with each memory's own arrival.
     - serious
     - A gate per macro clock pin, placed at the pin and driving it alone, each a sink of the top's tree with an arrival of its own. The write clocks' gates take the place of the leaf buffer copies, so that the write clocks keep release 1.4's arrival, and each half's enable fans out along the edge from the registered candidates (no enable register per pair was needed).
     - the result beat and reorder read path groups at both grades and the hold buffers at the slice result pins (``make slice-pin-pads``), runs r54 and r55
   * - 47. The reorder read enable was defined on the head slot, but reads run one beat ahead of it. With a one-beat header in slot S and a complete two-beat header in S+1, S+1's first beat is read from the first half in the cycle after S is read, while the head is still S and its beat lies in the last half.
     - serious
     - The read enables use the read pointer (slot ``hp`` and the beat of the next read) with that slot's complete flag, and leave out the queue's room and ``hdr_ready``.
     - the memory gate checker's covers of a one-beat header followed by a two-beat header with ``hdr_ready`` high and low at the boundary, reached by the base bench's ``backpressure`` and ``random`` runs (``make gate-checks``)
   * - 48. The power goals did not nest: four slices at their 66.0 mW goal left the top's own part 2.0 mW of a 350.0 mW top goal.
     - minor
     - The top's goal is four slice goals and its own estimate with 5%, 352.2 mW at 1.05 GHz and 384.4 mW at 1.15 GHz.
     - sign-off's power goal at both levels and grades, run r55
   * - 49. The order of the gated clock against the registers is not fixed in netlist simulation without delays: the gated clock can reach the macro model after the registers have changed its inputs in the same time step.
     - minor
     - The gate's output is a continuous assignment in the RTL and in the kit cell's model, and the project's netlist simulations give register outputs a delay.
     - the self-test in which macro gates that rise 1 ps after ``clk`` fail the bench's cycle comparison while the same gates without the delay pass (``make gate-selftest``)
   * - 50. A reset could clear a gate's write term but not the write that it serves, so that a data pair is written with its clock stopped.
     - minor
     - The write term of every enable is the register that drives the macro's ``we``.
     - the checker's access-without-enable assertion in the commit reset bench, which resets the core in the cycles around a commit, and its self-test with a write term that the slice's reset clears (``make gate-checks``, ``make gate-selftest``)

Faults in the register domain's reset after release 1.5
-------------------------------------------------------

Three faults of release 1.5 were found after it was signed off, outside any review. They are numbered on from the list above.

.. list-table::
   :header-rows: 1
   :widths: 30 8 36 26

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 51. ``reg_rst_n`` falls while a commit's acknowledge is on its way. The port's state, ``reg_ack`` and request level took the reset only at the third ``reg_clk`` edge after the fall, so ``reg_ack`` rose inside the reset, a host that shared the reset took it for a staging write raised during the reset, and that write was lost. A request already in the input register at the reset's first edge was also still served there, which the reference model skips.
     - serious
     - ``reg_ack`` is the acknowledge register gated with ``reg_rst_n`` and every flop of the reset synchronizer, and no access is served at an edge at which the reset register is high. The state machine, the staging and commit registers and all that reaches the core still take the reset on a clock edge.
     - ``reg_reset``, and the register port's reset bench (``make regport-checks``)
   * - 52. A ``reg_rst_n`` pulse that no ``reg_clk`` edge samples low lets idle raise the request level one cycle before the reset lowers it. The core starts that commit, but wait for core read the synchronized busy level only three cycles after the rise, before busy could return once the crossings' delays exceed 1.14 ns at 0.952 ns. The port went idle while the core sent the dropped entry, and the next commit was acknowledged without being written.
     - serious
     - Wait for core also needs the request level low in the two cycles before, so its first decision on such a request comes four cycles after the rise, which covers the request's and busy's bounds of two ``clk`` periods each and three core cycles at both grades.
     - the register port's crossing bench, with the delays up to the bounds and the ``clk`` phase swept at both periods (``make regport-checks``)
   * - 53. The mode ``shift`` waived hold between ``clk`` and ``reg_clk`` because the clocks had no phase relation, while in that mode both are the tester's clock. About 130 ``clk`` flip-flops that capture from ``reg_clk`` flip-flops went unchecked, with a ``clk`` tree about 200 ps later than the ``reg_clk`` tree.
     - minor
     - The mode ``shift`` times hold between the clocks as within one clock and keeps setup bounded to one shift period, and the top's layout repairs that hold from the clock tree stage on. The functional mode keeps its waiver.
     - sign-off's hold check of the mode ``shift`` at the top and flat timing in the mode ``shift``
