==========================================
tregaron-eco design review
==========================================

The architecture of tregaron-eco and of its first test block was checked by
working concrete cases through it before design work began, and again after
later changes to the architecture. Each row below gives a fault that a case
showed, its severity, the fix now in the tregaron-eco specification or the
FFT engine specification, and the test or run that covers it. A status of
planned means that the covering test or run is not built yet, and a status
of partly means that the row names what its cover leaves out. A status of
open means that the fault is not yet fixed, so that its row gives the fix
proposed and the test that would show it.

The last two rows come from a check of the FFT engine's constraints and
resets against its RTL, made after its starts were laid out. The two before
them come from full-size tool runs: the first on the LDPC
decoder's start (runs/tool-ldpc-attempts.md, section 1), whose paths share
their cells, and one on the FFT engine's first start
(runs/tool-full-attempts.md, section 26). The eight rows before them come from the check of the plan of the second
release: repeatable runs, cut candidates, the LDPC decoder and the FFT
engine's netlist drop (architecture sections 4.2, 4.3, 10.1 and 10.2). It
also found sound the code's rank of 4Z − 3 (for Z = 11, 13, 23, 29 and
31), the rotations between layers and at the wrap, the 2,604-bit message
store at Z = 31, and the decoder's rates. The five rows before them come from a check, by a helper session with no part in
them, of the rule changes of commit 7e17922 (sections 9, 11.4.6, 12, 12.1
and 12.2); two of its cases were run on the worker block and three
reasoned. The seven rows before them come from a check, by a helper session with no part
in them, of the rule changes of commits 836ad85 to 1aa2cd4 (sections 5.2,
8, 9, 11.4.4, 11.4.5, 12.1, 12.2, 14 and 15); four of its cases were run
and three reasoned. The seven rows before them come from the check of three later changes to the
tregaron-eco specification: the deck check of new wiring (section 12.1),
the loads' pin capacitance in the estimate (sections 5.1 and 9), and the
coupling guard measured over set B endpoints outside every set A of the
round (section 9). The check also covered cases that it found sound. A
filler holds only M1 rails on the row edges, the shapes of the supply
grid's M1 followpins, so fill placed after the route adds nothing on the
layers checked. The kit's R, L and SL cell LEF differ only in their Vt
layers, so a Vt swap changes no shape. The pi model on a driver pin stays
through a swap of the driver's master, and the timer takes it as the whole
load, pins included (3.90 fF with the model against 0.58 fF of pins alone,
in the OpenROAD run on the CI start that the row on a Vt swap of a load
gives). The max model's upper range end and the min model's lower range
end each err on the pessimistic side where rise and fall differ (0.677
against 0.664 fF, and 0.392 against 0.398 fF, for the input of HB4xp67 at
SS). Markers are matched by rule and box as the whole-die comparison of
sign-off matches them, so a start marker that a reroute shifts counts as
new to both.

.. list-table::
   :header-rows: 1
   :widths: 14 34 7 27 13 5

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - Last round not checked after extraction
     - A hold buffer in an SRAM pin channel is accepted in the last round on
       its Steiner estimate. Routed, it detours round held wiring and couples
       to an untouched net, so an SS setup endpoint predicted at +4 ps ends at
       −3 ps with no round left to correct it.
     - high
     - Two wiring rounds are followed by a wire-free round of Vt swaps with
       equal pins and their reverts. The output is the newest database whose
       own extraction creates or worsens nothing, else the previous good one.
     - tests/tool/test_coordinator.py in CI: the last round keeps Vt
       swaps alone and sends no route, fill or extraction
       (test_last_round_makes_wire_free_changes_only), a swap that fails
       after extraction is reverted by the wire-free round, and a round
       that cannot be mended falls back. Small case tests/cases/fallback/
       (wiring round forced to fail, run falls back to the start). The
       full-size run with one wiring round and the wire-free round, its
       result judged endpoint by endpoint against the start
       (runs/tool-full-start.md); no full-size run has used the default of
       two wiring rounds
     - covered
   * - Change list cannot replay a run of several rounds
     - Round 2 places a buffer beside one from round 1 while round 1's wiring
       is held. Applying every change and then routing once wires both
       together, so wiring, parasitics and slack differ from the result.
     - high
     - changes.tcl holds a block for each round with its edits, legalization,
       held-net route and fill, and replay compares digests at the end of
       every round.
     - replay of the tool's run on the reduced FFT start, netlist and
       wiring digests against final.odb (make eco-reduced, wire-free round
       alone, in CI until the CI start replaced it); replay of the full-size run with a wiring round and a
       wire-free round, two route attempts and a net release, equal digests
       (runs/tool-full-start.md)
     - covered
   * - Small losses add up under a per-change tolerance
     - Ten hold buffers on side branches of the unfixable worst path each take
       0.4 ps from it, each inside a 0.5 ps allowance, and WNS ends 4 ps worse,
       failing its bar.
     - medium
     - Every endpoint and pin is compared with its value at the start, the
       tolerance holds for the whole run, and a scenario's WNS may not fall
       below its start at all.
     - tests/unit/test_acceptance.py
     - covered
   * - Worst-first setup repair spends leakage where TNS gains least
     - At FF a NAND2x1 leaks 73 pW in RVT, 495 in LVT and 5,743 in SLVT, so a
       10% allowance over an RVT start buys roughly 600 to 2,000 LVT swaps.
       Spent on the deepest paths first, they leave the many moderate
       endpoints that carry most of the TNS, and the 85% cut is missed.
     - high
     - One queue over all scenarios, ranked by TNS recovered per unit of
       leakage and area. WNS is a limit that may not worsen, not the order of
       work.
     - tests/unit/test_ranking.py (a shared cell beats a deep path) and
       tests/tool/test_setup_queue.py in CI, where a leakage allowance that
       buys one swap goes to the cell shared by five endpoints, not to the
       deep path (test_shared_cell_takes_the_leakage_before_a_deep_path).
       The full-size wire-free run kept 85 Vt swaps for 186 nW of its
       7,313 nW setup allowance (runs/tool-full-start.md), so its ledger is
       all of kind vt_swap and the allowance never bound. Its TNS cut of
       42.6% misses the 85% bar for another cause, which the README lists
     - covered
   * - RVT listed first does not give a mostly RVT start
     - The first flavour named sets only flops, clock buffers, ties and fill.
       Synthesis and stock repair draw on every flavour, and the stock flow
       has ended with 16% to 36% SLVT, which then carries over 90% of the
       leakage and leaves no Vt step on the critical paths.
     - high
     - Synthesis maps to RVT alone, and the stock repair steps after it get
       all three flavours. The start records cell count and FF leakage by
       flavour, and RVT must hold at least 80% of the standard cells.
     - start record of each block: reduced start 94.8% RVT
       (runs/fft-reduced-start.md); full-size start 72.8% RVT, with 21.1%
       SLVT carrying 93% of the leakage, because the stock repair leaves the
       WNS in its band only at periods where it swaps that much
       (runs/fft-start.md)
     - partly
   * - Hold delay sized at the fast corner alone
     - The SRAM view is typical only, so its clock-to-output is the same at
       every corner while the clock tree scales. With the SRAM clocked 150 ps
       early at FF, a read-data path has +56 ps of hold at FF and about
       −84 ps at SS, and a fix sized at FF adds nothing.
     - high
     - The delay needed is computed in every failing scenario with the cell's
       delay at that corner, and the fix is sized to the largest. The SDC
       derates SRAM instances by 10%.
     - small case tests/cases/hold_sram/
     - covered
   * - Synchronizer rule misses reset synchronizers and cells between stages
     - A reset synchronizer's first stage has its data input tied high, so no
       stage takes data from another domain, and its last stage, which
       launches every recovery path, looks like a Vt swap candidate. FIFO
       chains built from the only ASAP7 flop with an asynchronous reset (QN
       output alone) have inverters between stages where a hold fix could
       land.
     - high
     - Chains are listed in the run configuration in the terms of the
       crossing list and checked structurally with buffers and inverters
       transparent. Their registers and everything between stages are
       protected, and an unlisted structural match is protected and
       reported.
     - small case tests/cases/synchronizers/ (reset synchronizer, inverted
       data chain, unlisted chain found and reported)
     - covered
   * - Routes unchecked, and a failed route taken for bad input
     - A hold buffer on sites freed from fill in an SRAM channel lies under
       held M2 and M3 wiring without pin access, and the router leaves an
       open. The next round's input check stops the run with status 2 and no
       report. Decap refill after routing can also break spacing.
     - medium
     - Router DRC and an open check on the changed nets after each route, a
       retry with blocking neighbours released (never clock nets, each counted
       as moved), then a move or drop of the change. Plain fill only. Input
       checks cover user inputs alone.
     - tests/tool/test_coordinator.py (a failing net is retried and its
       change dropped) and tests/tool/test_route_checks.py in CI (blocking
       neighbours released, never a clock net; plain fill; routes that
       still fail reported as the tool's own failure, never status 2).
       tests/small/test_replay.py (held_wiring with run_drop.toml: two
       changes dropped after real route checks, the round good). Not
       complete: moving a change whose route fails is not built, for the
       reason in the README's known issues. A dropped change's violation
       is left with route_failed, its net, markers and route attempts
       (test_route_checks.py, a strict xfail before the reason was
       built). A run whose routes still fail ends with
       status 1 and lists the failed step, and such a round is neither
       mended nor repaired forward (tests/tool/test_route_checks.py and
       tests/tool/test_forward_limits.py, the latter written apart from
       the code). Such a round is written but never extracted, no scenario
       worker reads SPEF of it, and the wire-free round runs on the newest
       good database or the start (tests/tool/test_unextracted_round.py,
       written apart from the code)
     - partly
   * - No hold margin made for a setup fix
     - Endpoint F fails setup by 6 ps at SS and a short path through gate G
       has +2 ps of hold at FF. An LVT swap of G gains 8.7 ps at SS and costs
       3.1 ps at FF, so it is refused at −1.1 ps of hold, and no hold
       violation exists for hold repair to work on.
     - medium
     - A setup candidate that fails only on hold is tried again with a hold
       delay on the short path's own segment, as one candidate charged for
       both.
     - small case tests/cases/hold_margin/
     - covered
   * - Gray pointer window taken from the receiving clock
     - With a 1 ns core clock and a 2 ns sample clock the read pointer steps
       0000, 0001, 0011. Bit 0 takes 1.8 ns and bit 1, launched 1 ns later,
       0.2 ns, both inside a 2 ns window. A sample edge at 1.5 ns reads 0010,
       a count of 3, and the writer overwrites an unread word. Sign-off does
       not judge Gray coding.
     - medium
     - Each pointer bus is bounded on the data path alone by the smaller of
       the two periods, less the skew budgets of the later row on clock skew.
     - assertions in fft_fifo in every simulation, each pointer changing in
       at most one bit at each edge of its clock (seen to fail on binary
       pointers, tests/cases/fft/tb/mutants.sh), and the constraints check
       tests/constraints/check_sdc.py
     - covered
   * - Physical cells rejected by the Liberty check
     - Tap, filler and decap masters are in the LEF and in no Liberty, so
       every real start is refused as bad input.
     - medium
     - Cells of a physical LEF class (CORE WELLTAP, CORE SPACER, ENDCAP) are
       exempt.
     - tests/tool/test_inputs.py (tap cell by LEF class), and the input
       check of the tool's runs on the reduced and the CI FFT starts
     - covered
   * - Planted faults do not fit in CI
     - A flow-settings fault caught only by rerunning the reduced flow and the
       judge costs about 14 minutes and an SDC fault about 7, against 3 for
       all faults. CI would take about 38 minutes, and the reduced flow's 10
       minutes had not been measured.
     - high
     - Every fault runs against the CI start's netlist already built in that
       CI run, with the cheapest check that catches it and a time cap. The CI
       size is chosen from the flow time measured at two small sizes.
     - make faults (tests/faults/run.py) on the CI start's netlist of the
       same CI run, 33 s for five faults, and CI timing (runs/ci-time.md)
     - covered
   * - Run time and memory under-counted
     - Reloading every worker in each round costs four loads of 5 minutes. A
       route and extraction at 45,000 cells takes 15 to 20 minutes, not 10,
       and a flat flow of 59,000 cells peaked at 19 GB, so the layout worker
       needs about 14 GB, not 3.
     - medium
     - Workers live for the whole run and read only new SPEF. Two wiring
       rounds. Memory is restated at about 32 GB, with a limit for each
       worker in the run configuration.
     - tests/tool/test_coordinator.py in CI, with stand-in workers: in a
       run of two wiring rounds each worker is loaded once and each scenario worker reads exactly
       the two new SPEF files, and a worker over its memory limit ends the
       run with status 1 and the start written. The full-size run with one
       wiring round took 2,960 s, with peaks of 1.53 to 1.65 GB a scenario
       worker and 0.89 GB the layout worker (runs/tool-full-start.md). Not
       complete: make fft-eco ran one wiring round until commit d3ea1e1
       (3,224 s for the tool, 80 minutes for the target, 18.0 GB in its
       largest process, runs/tool-full-attempts.md, section 6; with supply
       nets never released and the deck check, 67.7 and 84.6 minutes with
       16.3 and 15.3 GB, sections 12 and 13). With the default two wiring
       rounds and buffer removal the tool took 6,275 s and the target
       2 h 24 min with 16.8 GB in its largest process, the route check
       (section 16), within the 32 GB restated but over the hour that the
       run aims at; a second full-size run on the same 47 GB machine had
       its route check killed for memory (section 14)
     - covered
   * - Banks are no frame ping-pong, and CI ran another bank schedule
     - Each pass reads one single-port bank and writes the other, so both are
       busy for 1,280 cycles a frame, and a frame takes at least 3,368 core
       cycles (0.30 samples a cycle). A reduced size of four passes would end
       in the input bank, which the full size never does.
     - medium
     - Ping-pong is defined as alternation between passes, and the frame
       schedule and rate are stated. The reduced and CI configurations have
       N = 64 and three passes, an odd count like the full size.
     - FFT testbench at the three sizes (tests/cases/fft/tb/run.sh ci,
       reduced and full)
     - covered
   * - Reset of one domain alone corrupts the sample FIFO
     - A core reset alone clears the FIFO's read side while its write side
       keeps its pointer, so the core reads stale words, and the sample input
       keeps accepting while the logic behind it is in reset.
     - high
     - Either reset input clears both FIFO sides, the qualified bus and the
       core through each domain's reset synchronizer. The sample input and
       the host port stay not ready until every side is out of reset.
     - FFT testbench reset runs (each reset alone in mid-traffic, an access in
       the first cycle after each reset)
     - covered
   * - Gray pointer window ignores clock skew
     - With a 400 ps period, bit 0 of a pointer stepping 000, 001, 011 leaves
       a register clocked 40 ps late and arrives at 430 ps, inside the window,
       while bit 1, launched at 400 ps, arrives at 420 ps. A capture at 428 ps
       reads 010, a count that the sending side has not reached.
     - medium
     - The window is the smaller period less the budgets for launch skew,
       capture skew and capture aperture. The judge reports the launch and
       capture clock-arrival spread of each pointer bus in every scenario and
       fails a spread over its budget.
     - constraints check tests/constraints/check_sdc.py (covered), the
       judge's pointer-spread check, run on the reduced FFT start (at most
       1.43 ps against 50 ps), on the CI start (at most 2.58 ps,
       runs/fft-ci-start.md) and on the full-size start (at most 5.86 ps
       against 50 ps, runs/fft-start.md)
     - covered
   * - Protected synchronizer input blocks required repairs
     - A long net from a launch register into a first stage breaks the slew
       limit or its crossing's max-delay limit. With that net protected,
       neither can be repaired, although the electrical bar has no exception
       and the crossing limits count in setup TNS.
     - high
     - Registers of a chain and everything between its stages stay protected,
       but the net into the first stage may take buffers and delay cells
       within the crossing's max- and min-delay limits. The first-stage flop
       is never swapped or resized.
     - small case tests/cases/sync_input/ (a buffer on the net into the
       first stage clears its slew and max-delay, the chain unchanged)
     - covered
   * - Change list cannot reproduce a round with a change dropped after
       routing
     - A change fails its route check, neighbours are released for its retry,
       and the change is then dropped. A list of the surviving changes alone
       routes without that obstacle or the released nets, so the wiring
       differs from final.odb.
     - high
     - changes.tcl records every edit, legalization, route attempt, net
       release, drop and revert in the order executed, dropped changes
       included.
     - tests/unit/test_changelist.py (order with a drop, a release and three
       route attempts) and tests/tool/test_route_checks.py in CI (the
       change list gives the layout worker's steps of a round with a
       release and a drop, in order). tests/small/test_replay.py, outside
       CI: held_wiring with run_drop.toml drops two changes after routing,
       its change list replays with equal digests, and a list of the
       surviving changes alone stops at round 1's wiring digest (run with
       the tool code of commit 7e3883d, 3 passed)
     - covered
   * - A shifted cell fails frozen placement, and the locked legalization
       cannot replay it
     - An upsized gate with no free site beside it shifts one site and pushes
       its neighbour. Two start cells have new origins, so sign-off's frozen
       placement fails, and a legalization that locks every start cell
       cannot repeat the shift on replay.
     - high
     - A shift is an explicit placement edit that the tool computes: move
       edits after the resize's swap, recorded in changes.tcl and replayed,
       while the legalization of new cells still locks every other cell.
       Each moved start cell stays in its row, within ``layout.shift_sites``
       (4) sites of its start place. Registers, clock and protected cells,
       fixed cells and cells under a halo or blockage never move. A result
       that holds a shift is signed off with every frozen item but
       placement, and the start cells moved by report.json, the judge and
       sign-off's cells_moved must agree (specification, section 11.4.6).
       The lever is off unless ``setup.shifts`` is set.
     - tests/small/test_shifts.py on the small case resize_shift, outside
       CI (runs/resize-shift-case.md): the resize and its move edits in
       changes.tcl, replay with equal digests and a move one site off
       refused, each moved cell in its row and orientation within 4 sites
       and of a kind that may move, the moved cells' nets routed, checked
       and deck-checked, report.json, the judge and sign-off each giving 2
       cells moved, sign-off passing without frozen placement and failing
       with it, and no cell moved with ``setup.shifts`` unset.
       tests/tool/test_shifts_run.py with stand-in workers: the plan of
       least displacement, twelve kinds of neighbour that never move, the
       bound, the key, and revert and drop putting the cells back.
       tests/eco/test_result_config.py: run_block leaves frozen placement
       out only where report.json gives a moved start cell. A moved cell's
       nets that reach a port are estimated in the trial, as both test
       files check. A full-size run with the key set moved 18 start cells
       by at most 4 sites, counted alike by the tool, the judge and
       sign-off (runs/tool-full-attempts.md, section 20), but its replay
       was stopped; section 21 moved 13, counted alike by all three.
       tests/tool/test_shifts_run.py, written apart from the code, also
       checks that a pushed cell's output net is estimated and its cone in
       set A, so that an endpoint behind it rejects the shift, and that the
       sites a kept shift leaves stay reserved from a later cell; both were
       seen to fail on versions without them. That the scenario worker
       itself puts a moved cell's cone in set A is taken from its trial
       rule and not tested on the worker block
     - covered
   * - Cloning or resizing a flop rewires a clock net
     - A register that drives many partial-product gates is cloned, and its
       copy's clock pin must join a clock net that is never edited; or a
       resized flop's clock pin no longer meets the held clock wiring.
     - high
     - Registers are never cloned; the first gate after a register is a
       candidate like any other combinational driver. A flop is sized only
       in place, between masters with equal pin shapes.
     - tests/unit/test_levers.py in CI (test_register_is_never_cloned, a
       full adder and a dont_use master never cloned);
       tests/small/test_levers.py outside CI (no register cloned, the clone
       case's clones routed)
     - covered
   * - A clock-load change is checked on the wrong endpoints
     - A flop on a leaf buffer with 20 sinks is sized up, the buffer's delay
       at FF grows, and a sibling flop with +0.4 ps of hold goes negative.
       Its D pin lies in no data cone of a changed net, so the trial passes.
     - medium
     - A change that alters the load on a clock net adds every endpoint
       launched or captured by the flops on that net to the checked set.
       Those that lie behind no changed net take no guard band, only the
       coupling guard where new wiring passes their fanin.
     - tests/workers/test_levers.py outside CI
       (test_clock_load_change_checks_the_sibling_registers, which also
       checks the endpoints reached through the clock net alone);
       tests/tool/test_flop_resize_run.py in CI, with stand-in workers, a
       sibling with 0.4 ps of hold kept alone, beside the new wiring kept
       only with a hold delay, and never with a delay on a protected net;
       tests/small/test_levers.py's flop_resize case outside CI, whose
       trial checks the leaf's endpoints (40 estimate samples at FF in round
       1) and keeps the swap, with the sibling's hold at FF 0.3980 ps before
       and 0.3979 ps after (commit 99f003c). In this kit the sized flop's
       clock pin has about the capacitance of the smaller one, so the case's
       sibling keeps its hold.
     - covered
   * - Bisection keeps members that fail only together
     - A pin swap and a buffer removal on one path each take about 2 ps from
       a short path with +3 ps of hold at FF. Each half of the failed batch
       passes alone, so bisection finds no offender and keeps both.
     - high
     - A half that passes is committed before the next half is tried, so
       every trial holds every member kept before it, and two members that
       fail only together are never both kept.
     - tests/unit/test_acceptance.py in CI
       (test_batch_split_never_keeps_a_pair_that_fails_only_together, in
       every order)
     - covered
   * - The CI size does not follow from the measured flow time
     - 98 minutes for about 20,000 cells is about five minutes a thousand
       cells, so a ten-minute flow allows about 2,000 cells, and the
       replay's own legalization and route had no line in the budget.
     - medium
     - The CI size is set from the flow time measured at two small sizes,
       and CI's time is recorded from an empty build folder.
     - runs/fft-ci-start.md (two sizes measured, 5,140 cells chosen) and
       runs/ci-time.md (1,273 s from a clean clone on a busy machine with
       the tool's wiring round, route and replay, and 671 s at the landing
       of commit 8926d80)
     - covered
   * - A released neighbour given its kept wiring back brings back the
       obstacle
     - Attempt 1 routes the net of a hold delay, n3, and its new wiring adds
       a deck marker beside q2, so q2 is released. In attempt 2 n3 is clean,
       but q2's new route adds a deck marker of its own. No kept change
       touches q2, so before the last attempt q2 gets its kept wiring back,
       the obstacle of attempt 1, while the delay stays because n3 passed
       attempt 2. The router does not know the deck's rules and can route
       n3 as in attempt 1. When it does, the routes still fail after the
       last attempt and the fall-back discards the whole round. The
       coordinator with the test suite's stand-in workers, n3 failing its
       first and third checks and q2 its second, ended with status 1 and
       round 1 discarded. The round database of an earlier full-size run
       had 34 new deck markers on 20 of its 673 routed nets
       (runs/deck-check-full.md), and a full-size wiring round holds about
       400 changes.
     - high
     - Nets that still fail after the last attempt are settled without
       routing (specification, section 12): each step drops the round's
       kept changes on the failing nets and on the nets that block them,
       with every kept change of the round that shares a net with one
       dropped, gives those nets their kept wiring back where no kept
       change touches them, and checks again with the deck. Here n3 fails
       attempt 3 beside the restored q2, the delay is dropped, n3 gets its
       kept wiring back, and the check of attempt 4 is clean. This replaces
       the first fix of recording each release with the changes that
       caused it, which would still have left the last attempt's own new
       obstacles, as in attempt 8 of the full-size record, where a net
       given back its wiring failed beside a route of that attempt.
     - tests/tool/test_route_checks.py, written apart from the code: the
       sequence above with stand-in workers (the round good after three
       routes and one settle step, the delay dropped, eco::restore 4 and
       eco::check_routes 4 in the change list, every layout step replayed
       in order), a step with nothing to drop or give back that leaves the
       round not good, a resize dropped with the delay that shares its
       net, and the deck check's nets; each failed once on the code before
       the fix or with one rule taken out. The dropped delay's violation
       is left as route_failed (test_violation_of_a_dropped_change_is_left_as_route_failed).
       At full size the failing restored net of attempt 8 and of the
       release run failed on a marker of the start itself, which no drop
       can remove; with the route check compared with the start, the next
       run routed clean without a settle step (runs/tool-full-attempts.md,
       sections 12 and 13). The two-round run of commit d3ea1e1 then left
       three nets failing after its third route, and three settle steps
       dropped three changes and gave back wiring to seven nets, after
       which the round was good and its replay repeated the settle checks
       with equal digests (section 14)
     - covered
   * - Restored wiring is not checked with the deck
     - Round 1 keeps a pin swap on net N and a change on net M, whose new
       V1 via lands beside the track of N's start wiring. Round 2 reverts
       the pin swap, N fails its first two routes, and, since no kept change
       touches N, it gets its start wiring back. The deck check takes its
       tiles round the routed and released nets alone, and N is neither,
       while M is not routed in round 2, so a corner spacing of 25 nm
       between their V1 cuts is not seen. The technology LEF allows 18 nm
       between V1 cuts, so the router's check passes it, while the deck
       asks for 27 nm (V1.S.4) or 30 nm (V1.S.3). Where every failing net
       is restored and none is routed again, the restored wiring gets the
       router's check alone.
     - medium
     - The tiles of restored nets join the deck check of the attempt, and a
       round that restores nets and routes none runs the deck check on
       them.
     - tests/workers/test_deck_check.py, written apart from the code: a V1
       via of net216 placed 25 nm corner to corner from a via of _063_,
       which the LEF allows, after _063_ was given its kept wiring back. A
       route of a far net reports the V1.S.4 marker on _063_ when the
       request names it as restored, and not otherwise, and check_deck of
       _063_ alone finds it. Each test failed once with the restored list
       left out of the route's deck check. The coordinator's side (the
       restored list sent with the route, and check_deck before the check
       of a round that only restores) is covered in tests/tool
     - covered
   * - A Vt swap of a load drops its net's estimate
     - OpenROAD on the CI start (func mode, SS Liberty), net _0402_ from
       _4014_/Y (AND2x2) to _4015_/A (INVx1), given the pi model of a 20 um
       net (c2 0.6 fF, rpi 0.65 kohm, c1 3.3 fF), times the driver at
       41.7 ps on 3.90 fF. After replace_cell of the load to its SLVT
       flavour the model is gone, and swapping back does not restore it:
       the driver is timed at 31.8 ps on 0.58 fF of pins, and the endpoint's
       slack goes from 106.7 to 125.1 ps. A vt_swap candidate carries no
       estimate, and the scenario worker sets none again, so a Vt swap of a
       load on a net estimated earlier in the round, kept or undone, leaves
       that net timed as pins alone for the rest of the round, the fault
       that the pin capacitance was added to remove. The swap's own trial
       gets no guard band, since it estimates no net.
     - high
     - After a swap and after its undo, the scenario worker sets again the
       estimate of every net on the swapped cell's pins that has one, and
       the coordinator gives such a swap the estimates of those nets with
       the new master's pin capacitance, so the guard band applies.
     - tests/workers/test_scenario.py outside CI. A buffer splits net255,
       which is then timed on its estimate, and a Vt swap of another of its
       loads is tried (test_swap_trial_of_a_load_keeps_the_net_estimate),
       undone (test_undo_of_a_load_swap_keeps_the_net_estimate) and kept
       ahead of later trials
       (test_kept_load_swap_keeps_the_net_estimate_in_later_trials). After
       each step the driver's delay and the endpoint's slack are within
       0.5 ps of their values with the estimate, 9.9 ps and 17.8 ps from
       those on pins alone. All three failed on the worker before commit
       366589e, which sets the estimates again, with the driver at 56.5 to
       56.7 ps on pins alone against 66.4 ps. The coordinator's side is
       covered in tests/tool/test_swap_estimate.py, written apart from the
       code: a swap of the only load of a net that an accepted resize
       estimated sends that net's pi model with the new master's pin
       capacitance, its set A gets the guard band (4 ps of hold rejected
       at a 5 ps band in the wiring round, kept in the wire-free round),
       and the wire-free round sends no estimate. They failed with the
       coordinator's estimate of swapped loads taken out, with the swap's
       master ignored, and with the estimate given but not marked
     - covered
   * - A change dropped after routing counts as estimate error
     - P of the guard band is the slack predicted at the end of repair,
       before the route step drops changes, and it is not predicted again
       after a drop. An HB4xp67 hold delay of about 40 ps at FF whose net
       keeps a deck marker is dropped, and its endpoint then misses P by
       about 40 ps on both sides in func/FF and in bringup/FF, four errors
       for each drop. With 150 errors at FF the guard band is the value of
       rank 143, the eighth largest, so two such drops set the next round's
       FF guard band near 40 ps, where the kept changes missed by a few
       picoseconds, and that round can place almost no hold delay. The
       deck check makes drops more frequent.
     - medium
     - After the route step, where the round dropped changes, every
       predicted endpoint of the round is timed again in the scenario
       workers, which already hold the drops, and that value replaces P.
     - tests/tool/test_coordinator.py
       (test_dropped_delay_adds_no_estimate_error, written apart from the
       code): a hold delay of 12 ps at FF and 30 ps at SS dropped after
       routing beside two kept Vt swaps that miss by 2 and 3 ps; the
       delay's endpoint adds no error, and round 2's guard bands are 2 and
       3 ps. With the new reading left out it failed, and the guard bands
       were 12 and 30 ps
     - covered
   * - Reverts that open a round count as coupling
     - The coupling guard is measured over set B endpoints outside every set
       A of the round, with P taken before the round, and so before the
       round reverts its offending changes. A revert is no trial and has no
       set A, so an endpoint behind a reverted round 1 hold delay (about
       40 ps at FF) that lies near a round 2 trial's new wiring gives about
       40 ps of coupling error. Where such endpoints pass 5% of the
       samples, the next round's coupling guard takes that value, the fault
       that the 211.8 ps coupling error of the CI start showed
       (runs/tool-ci.md). The wire-free round uses no guard, so the default
       of two wiring rounds is not affected.
     - low
     - P of the coupling guard is taken after the reverts that open the
       round, from the scenario workers, which time the reverted nets on
       their estimates. An endpoint behind a reverted delay then counts
       only the error of that estimate and the coupling, not the delay.
       This replaces the first fix of counting the reverts' cones as set A,
       which would have needed the cones of nets that no trial reads.
     - tests/tool/test_coordinator.py
       (test_reverted_delay_adds_no_coupling_error, written apart from the
       code, with stand-in workers): three wiring rounds. Round 1's hold
       delay on an endpoint (12 ps at FF, 30 ps at SS) is reverted at the
       opening of round 2, and round 2's hold delay elsewhere has the
       endpoint in its set B and in no set A. Round 2's coupling errors and
       round 3's coupling guards are 0 ps. With the second reading of P
       left out they were 40 ps at SS (the delay and 10 ps that its
       extracted wiring cost) and 12 ps at FF. The stand-in workers time a
       reverted net exactly, so the error of its estimate is not tested
     - covered
   * - An endpoint in set A without an estimate loses its coupling guard
     - Set B is taken less set A, and in set A only endpoints behind an
       estimated net get the guard band. In a batch of a Vt swap, whose cone
       holds endpoint E, and a buffer whose estimated wiring crosses a GCell
       of a net in E's fanin, E is in set A behind no estimated net, so
       neither guard applies. E met at the start with 0.8 ps, the swap
       leaves it there, and coupling of up to 1.0 ps (the first round's
       coupling guard) can leave it at −0.2 ps after extraction. The
       coordinator reduces every set A endpoint of a batch that estimates
       any net by the guard band, which covers the case, but the
       specification does not say so.
     - low
     - Section 8 takes the coordinator's rule, so every set A endpoint of a
       batch that estimates a net is reduced by the guard band.
     - tests/tool/test_trial_guards.py, written apart from the code, with
       stand-in workers: the Vt swap and a hold delay whose estimated
       wiring crosses a GCell of E's input net, tried together; E fails at
       0.8 − 5.0 ps in set A, the swap alone passes, and bisection rejects
       the delay, whose trial then holds E in set B at 0.8 − 1.0 ps. It
       failed with the coordinator's set A guard taken out or limited to
       the estimated nets' own loads. The rule lives in the coordinator, so
       the test is there rather than in tests/unit/test_acceptance.py
     - covered
   * - A clone adds front-end markers that the deck check leaves out
     - The deck check leaves out V0 and the front-end rules because only the
       cells draw those layers, but a cell that the round adds brings its
       own front-end shapes and new neighbours. With the kit's GDS and the
       deck's front-end rules run flat, an AO332x1 or OA332x1 with any cell
       on its left (filler, decap, tap, buffer or logic) gives 11 GATE.S.1
       markers at the same boxes, and none alone, so a clone of either adds
       11 markers that the start lacks. A DFFHQNx1 on the left of an
       AO332x1 gives one LIG.S.4-5 marker instead, so a flop sized into the
       fill beside one changes its markers too. The kit's buffers and delay
       cells beside every other cell that the flow may use added no marker
       in the same row, on the routing and the front-end layers, nor
       across rows on the routing layers.
     - low
     - Section 12.2 of the specification. tools/neighbour_markers.py runs
       the deck's rules below M1, V0 included, on every master of the kit
       between fillers and at each junction of the screen, scans each
       master that it flags against every master on both sides, and runs
       every pair of R masters as a check (none missed). Every lever that
       places, resizes, swaps or removes a cell refuses a master with
       markers of its own (a clone of an AO332x1), a junction that adds a
       marker or gives back one taken away (an AO22x1 placed to the left of
       an AO332x1 moves a box), and sites within reach of a start cell's
       own markers other than as its abutting neighbour (the rows above and
       below). A flavour swap keeps the markers of all 78 masters that have
       them. Built, and covered by tests written apart from the code. Two
       of them failed at first (counts by lever, and the refusals named
       after a wire-free last round) and pass since the code was fixed. No
       full-size result made with the refusal has been signed off yet.
     - tests/tool/test_front_end.py, with stand-in workers and the
       committed file: no clone of an AO332x1 or OA332x1 drawn, no
       downsize to an AO332x1, a resize passing over it; a hold buffer
       that neither ends 1 to 3 sites short of an AO332x1's left edge nor
       sits in the row above or below within reach, a clone of an AO22x1
       kept from its left side, a BUFx8 abutting it; Vt swaps of it and of
       the flop on its left kept; a BUFx8 removal there refused; refusals
       counted by lever and listed under path_exhausted, after a
       wire-free last round too.
       tests/unit/test_neighbours.py: the removal of that flop refused.
       Each was seen to fail with the refusal or its reach changed in a
       scratch copy
     - covered
   * - Cached start markers outlive their start
     - The deck check keeps the start's markers by tile in
       work/deck/start_markers.json. A later run into the same output
       folder with another start (a new netlist drop) judged its round
       against the old start's markers: with the tip-to-tip shapes of
       tests/unit/test_deck_vacated.py, a fresh folder reports the new
       M4.S.3 marker and a folder used by a first start reports none.
     - high
     - Section 5.2: the markers carry a stamp of the start's, the deck's
       and the technology file's SHA-256 and are thrown away when it
       differs or the start's shapes are written again, and the run's end
       removes them.
     - tests/workers/test_deck_check.py (the stamp tests), and
       tests/tool/test_coordinator.py, which sees the markers and their
       stamp removed at the end of a clean run and of a failed load, and
       failed on a version that kept them
     - covered
   * - Old wiring of released and removed nets not taken
     - The deck check takes the wiring that routed nets held before the
       route (section 12.1), but a neighbour released before or during the
       route, or the output net of a removed buffer, has lost its wiring
       by then. On the worker block, net216 released and then routed with
       _063_ gave old wiring for _063_ only, so a line end that such a net
       uncovers is not seen.
     - high
     - Section 12.1. The layout worker notes a net's shapes the first time
       in a round that an edit reconnects it, a release takes it up or a
       route takes or releases it, and a deleted output net's shapes go
       under the net that takes its loads. The route reads the nets that
       the router releases from the scratch session before it loads the
       new wiring. Every deck check of the round takes the tiles of the
       notes and keeps a marker within 0.1 um of one under its net. On the
       worker block the release-then-route case now notes 19 shapes of
       net216 beside the 43 of _063_, and removing place216 notes the 91
       shapes of its output net net215 under _063_.
     - tests/workers/test_deck_noted.py, written apart from the code: the
       released net's tiles and shapes in the route's request, a removed
       buffer's output wiring under its input net, and an M4.S.3 line end
       uncovered by a released net reported under it. Four of its eight
       tests failed on the code before the fix. A net that the router
       releases (DRT-1231) is tested with a worker whose first scratch
       route returns the router's message for place216/A, so that _063_ is
       released and its 43 old shapes are checked; a version that noted
       only the requested nets failed it. The real router was not brought
       to release an untouched net (see the known issues)
     - covered
   * - Shifts bypass the front-end refusal
     - Resizing with shifts never calls the front-end check for the
       resized cell or the cells that it pushes. The full-size start holds
       174 TIEHIx1 and 3 AO211x2, both with markers of their own, and
       pushing one a site moves its markers, which the deck check cannot
       see below M1 and only sign-off's whole-die DRC finds.
     - high with setup.shifts
     - Sections 11.4.6 and 12.2. A shift plan holds only where the
       front-end rules allow the resized cell with its stronger master and
       each pushed cell at its new sites, with every junction that the plan
       changes. A pushed cell with markers of its own never moves, and a
       refused plan gives way to the next and is counted under the lever
       shift. With stand-in workers a TIEHIx1 beside the resized cell is
       refused with its own LIG.LISD.S.7 and V0.S.1 markers.
     - tests/tool/test_shift_markers.py, written apart from the code: a
       pushed TIEHIx1 never moves while an INVx1 in its place does, a
       pushed cell lands one to three sites short of an AO332x1 or abuts it
       as an AO22x1 is refused while a BUFx8 is allowed, and a moving
       resize passes over AO332x1 to AO332x2. Five of its tests failed on
       the code before the fix
     - covered
   * - Port-net factors are not conservative for hold
     - Nets to ports take the other nets' factors, which overstate R and C.
       That errs safe for setup only: a 20 um output net estimated at
       5.4 ps against an Elmore delay of 2.6 ps makes a min path at a port
       look slower than it is, so a resize of its driver can break hold by
       more than the guard band (reasoned).
     - medium
     - Section 9. The port nets of the start are fitted apart at load,
       and a net to a port takes the larger of each factor for its max
       analysis and the smaller for its min analysis, or no wire for its
       min analysis below ten fitted port nets. On the worker block the port
       fit holds 48 nets (k_r 1.41, k_c 0.50) against 64 of the main fit
       (2.54, 0.75), and on the CI start 35 against 1,652.
     - tests/tool/test_port_factors.py, written apart from the code: the
       models of a net to an output or input port against factors planted
       in the SPEF, per corner, and with ten, nine and no fitted port nets;
       eleven of its tests failed on the code before the fix.
       tests/workers/test_port_hold_estimate.py: a resize of the driver of
       acc_out[11], whose predicted hold slack at the port must not lie
       later than the extracted one by more than 0.5 ps. The block's port
       nets are at most 3.5 um, so that test passed before the fix too
       (0.47 ps late at SS), and its stricter companion, the min model
       against the extracted wire capacitance, failed before it. With the
       fix the hold prediction is still 0.12 ps late at SS and 0.05 ps at
       FF, from the error outside the wire, which the guard band covers.
       The case of fewer than ten port nets is tested with stand-in
       workers alone
     - covered
   * - Mirrored cell grows to the left
     - In OpenDB a master swap keeps the origin, so a DFFHQNx1 in MY or
       R180 sized to DFFHQNx2 grows left (xMin 10,000 to 9,946 in a scratch
       run), while the site map keeps the extra width free on the right.
       The logic cells of the test blocks are in R0 and MX, and their
       mirrored cells are the taps at the right end of each row.
     - medium
     - Sections 11.4.5, 12 and 12.2 of the specification. Every swap keeps
       the lower-left corner, so a cell grows at its right end whatever its
       orientation, the layout worker reports the corner after each apply
       and the tool compares it with its model. A mirrored register is
       sized only to its own width, and every lever is refused at a
       junction with a mirrored cell whose master the neighbour file lists.
       On the worker block with a BUFx2 set to MY and two INVx1 set to
       R180, the swaps to BUFx4, INVx2 and INVx1 (L) and their undo left
       every corner in place.
     - tests/workers/test_mirrored_swap.py, written apart from the code:
       an MY and an R180 cell of a scratch copy of the worker block swapped
       to INVx2 and back by the layout worker and by replay of the change
       list, with the corner, the orientation, the box against the site map
       and the model's centre checked; five of its tests failed on the code
       before the fix. tests/unit/test_mirrored_cells.py and
       tests/tool/test_mirrored_resize.py: the site map, shift plans and
       resizes of cells in every orientation
     - covered
   * - Clock-only endpoints in the guard sample
     - Endpoints in set A only through a sized register's clock net take no
       guard band, but they stay in the sample that the next round's guard
       band is measured from, with errors near zero, so they pull the
       quantile down for the guarded endpoints. Their coupling guard cannot
       apply through their own clock net, whose neighbours are never in
       set B (reasoned).
     - low
     - Section 9: an endpoint that every kept trial of the round reached
       through a clock net alone is left out of the sample, and the
       round's estimate error gives their endpoint sides by corner under
       clock_only. On the small case flop_resize, 26 of the 40 samples at
       each corner are left out.
     - tests/tool/test_guard_sample.py, written apart from the code: a
       register swap on a clock net of twenty registers, whose next guard
       band is the quantile of the guarded endpoints alone, and an endpoint
       clock-only in one kept trial and guarded in another, which stays in
       the sample; both failed on the code before the fix. The small
       case's test of the leaf reads the clock_only count
       (tests/small/test_levers.py)
     - covered
   * - Sections that disagreed with the code
     - Section 14 named only the round's front-end refusals, while the
       reasons keep those of every round, and section 11.2 said that a time
       limit cuts the lowest-scoring candidates, while removals now wait
       until the other candidates of a draw are spent.
     - low
     - Sections 11.2 and 14 now say what the code does.
     - text only
     - covered
   * - A resized mirrored cell moves as sign-off sees it
     - The first fix of the row on mirrored cells let a cell in MY or R180
       grow at its left end, as OpenDB's swap does. Sign-off's frozen
       placement and cells_moved compare the lower-left corner, so every
       in-place resize of such a cell would fail frozen placement with
       setup.shifts off and count as a move that report.json does not
       give. On the worker block an INVx1 set to MY moved from 6,102 to
       6,048 database units on its swap to INVx2. The final databases of
       the test blocks hold no mirrored logic cell, so no run met it.
     - medium
     - Section 12: every swap keeps the lower-left corner. Section 11.4.5:
       a mirrored register is sized only to a master of its own width,
       since a wider one would move its clock pin off the clock net's
       wiring.
     - tests/workers/test_mirrored_swap.py and
       tests/tool/test_mirrored_flop_resize.py, written apart from the
       code; both failed on the code before the fix
     - covered
   * - A shift leaves sites empty beside an AO332x1
     - A plan checked only at its moved cells' new ends misses the sites it
       leaves empty. A BUFx8 on sites 10 to 21 takes the 11 GATE.S.1
       markers of the AO332x1 on 22 to 32 away. Its shift to a BUFx10 on
       7 to 20 leaves site 21 to fill, which gives the markers back, and
       that plan held with the least displacement.
     - medium with setup.shifts
     - Section 11.4.6: the sites that a plan leaves empty are judged like
       those of a removal, and every junction that the plan changes is
       checked.
     - tests/unit/test_shift_emptied_sites.py and
       tests/tool/test_shift_emptied_sites_run.py, written apart from the
       code; they passed on the first fix of the shift row already, which
       checks every changed junction
     - covered
   * - The neighbour file cannot judge a mirrored cell
     - The generator draws every master unmirrored, and the file looks up
       junctions by master name alone. An AO332x1 in MY has its marker edge
       on the right, where the file lists no junction, so a removal or a
       new cell there would pass (reasoned).
     - low
     - Section 12.2, rule 4: a lever is refused at a junction with a cell
       in MY or R180 whose master the file lists, and on such a cell
       itself where the change alters its width. The tap at the right end
       of each row is mirrored and listed. Its left junction is judged from
       the deck's results for every kit master beside the start's tap in
       MY and R180, in which no flavour swap adds a marker; 14 Vt swaps on
       failing paths of the full-size start were refused before and none
       are now.
     - tests/unit/test_mirrored_neighbours.py and
       tests/tool/test_mirrored_front_end.py, written apart from the code;
       their refusals failed on the code before the fix.
       tests/unit/test_mirrored_taps.py for the taps, whose allowed cases
       fail with the tap results ignored
     - covered
   * - Few port nets give no max factor
     - With an empty port fit set the larger of the two factors is not
       defined, and with one to nine nets it takes one odd net's factor for
       every net to a port. The small case resize_shift has five port nets
       in its fit set (reasoned).
     - low
     - Section 9: below ten fitted port nets the max analysis takes the
       main factors and the min analysis no wire.
     - tests/tool/test_port_factors.py, the successor test with four, nine
       and ten fitted port nets; the test of the earlier text stays as a
       strict expected failure
     - covered
   * - Rejected trials in the guard sample
     - The first text of the clock-only fix took every endpoint that some
       trial guarded, so an endpoint guarded only in a batch that bisection
       rejected would enter the sample with an error near zero (reasoned).
     - low
     - Section 9: the round's set A is that of its kept trials.
     - tests/tool/test_guard_sample.py, written apart from the code: a
       batch of two hold delays split by bisection, whose rejected half's
       endpoint (an error of 40 ps after extraction) stays out of the next
       guard band; with every trial's set A in the sample the band came to
       70 ps instead of 8 ps
     - covered

   * - The first FFT start cannot be rebuilt after the drop
     - The rounding replaces truncation in the one butterfly source, so
       `make fft-start` builds the drop's netlist and "no worse than
       release 1.0" compares different logic.
     - high
     - The rounding is a parameter of the butterfly, its model and its
       testbench; each start's make target names its value, and stops if a
       rebuilt start's netlist or DEF digest differs from the recorded one.
     - `make fft-start` from a clean clone of commit 0ab2193 with an
       empty build folder gave the frozen digests (runs/fft-drop-start.md,
       section 8); CI simulates both rounding values
     - covered
   * - A cut taken from pin slack misses the target's near paths
     - p[31] fails by 40 ps and p[30] by 25 ps through a shared compressor.
       Its pin slack of −40 ps lies outside p[30]'s window, so the cut for
       p[30] loses the shared cells.
     - high
     - The subgraph is taken from each pin's slack toward the target
       endpoints alone.
     - tests/tool/test_cut_run.py, written apart from the code, with
       stand-in workers: z31 and z30 fail by 40 and 25 ps through a shared
       gate C, and the cut for z30 must hold C. No real small case with a
       shared cone is built.
     - partly: stand-in workers only
   * - Two candidates of one batch edit one cell
     - A cut swaps NAND2 X to LVT and a single candidate swaps X to SLVT
       in the same batch. The ledger books both, and a revert of one
       undoes the other.
     - medium
     - Every candidate lists the instances and nets it edits, adds or
       re-pins, off-path loads included, and candidates whose lists meet
       never share a batch.
     - tests/tool/test_cut_run.py, written apart from the code: two cuts
       and a single swap on one cell go to different batches, no trial
       edits a cell twice, and the ledger's leakage and area equal the
       change of the output's masters. The check fails on a coordinator
       that batches every candidate together. A revert of a cut keeps an
       earlier swap of its cell. tests/small/test_cuts.py compares the
       ledger of near_paths' cut with the judge.
     - covered
   * - The CI repeat cannot catch a wall-clock bound
     - On the CI start the count limits bind long before any time limit,
       so a repeat on an idle runner passes even with a wall-clock bound
       left in the loop.
     - medium
     - The two CI runs go at the same time with different PYTHONHASHSEED
       values and thread counts, and CI fails if the change lists differ
       or a round stopped on its wall-clock limit.
     - the CI repeat (tests/eco/run_block.py, the CI start's [repeat]),
       which passed in a clean-clone CI run of commit 4e0fd34, and
       tests/eco/test_repeat.py, where the comparison fails on a planted
       wall-clock stop, a changed line and a changed report section
     - covered
   * - LDPC reset leaves configuration and messages wrong
     - The reset leaves the iteration limit unknown, the register port
       open during reset, and the last frame's messages in the store, so
       an LLR of +3 with an old message of −20 gives Q = +23.
     - medium
     - The registers reset to usable values (limit at most 15), the port
       is refused during reset and its synchronizer, and the old message
       is forced to zero in each decode's first iteration.
     - LDPC testbench: a register write in the first cycle after reset, a
       reset in mid-output, back-to-back frames against the model, and a
       four-state run after reset
     - covered: tests/cases/ldpc/tb/ldpc_tb.sv, written apart from the RTL,
       with a beat and a write accepted in the first cycle after a reset,
       resets in mid-input, mid-decode and mid-output, back-to-back frames
       against the model, and the four-state run (make bench-ldpc)
   * - LDPC size estimate
     - The plan's own terms give about 35,000 cells at Z = 31.
     - low
     - The specification gives lengths, rates, cycles and buffer use in
       terms of Z, with the figures of the Z that the first synthesis
       picks.
     - the LDPC specification's size section
     - covered: doc/ldpc.rst, section 12, at Z = 11, whose first
       synthesis gave 29,352 cells
   * - Flow-time figures disagree
     - 41 minutes for 38,500 cells at ten cores against 98 minutes for
       20,000 cells.
     - low
     - The LDPC budget is scaled from the full-size start; the reduced
       configuration's time is put down to its detailed route.
     - the LDPC start record's flow time
     - covered: runs/ldpc-start.md, section 3 (8,995 s, 5,678 s of it in
       detailed route, at five cores on a loaded machine)
   * - Generated names collide
     - A candidate that adds two cells gets one name from its round and
       candidate numbers.
     - low
     - The member's index within the candidate is part of the name.
     - tests/tool/test_counted_repair.py: a setup candidate's hold delay
       takes the next member index of its candidate, so a candidate that
       adds two cells names them apart
     - covered
   * - A uniform guard band refuses candidates in shared cones
     - Every set A endpoint of a trial that estimates a net took the whole
       guard band. A pin swap on one path of a cone where every endpoint
       fails leaves an endpoint whose worst path crosses no changed net at
       its start slack, 5 ps below it once guarded, and the trial is
       refused as worse. On the LDPC start 459 of 487 trials were so
       refused.
     - high
     - Section 8: a trial that fails is timed again with the estimated
       wiring slowed by the guard band (``guarded_slacks``), so only the
       paths that cross it lose the band. The value is bounded below by the
       uniform one, and an endpoint met at the start in the cone of set B
       keeps the coupling guard.
     - tests/tool/test_path_guard.py and test_trial_guards.py, written
       apart from the code with stand-in workers (a shared cone kept, a
       path through the estimated net still refused, the lower bound,
       the coupling guard near new wiring and above the band, the min
       side, a failed WNS, no request without an estimate, a worker
       error); tests/workers/test_guarded_slacks.py on the small block
     - covered with stand-in and real workers; no full-size figure yet
   * - Wiring given back after the last route crosses new routes
     - Settling without routing gives a net the wiring it had when the
       round opened, but the last route laid other nets around that
       net's new wiring. On the first FFT start, check 4 found markers on
       at least 12 nets that route 3 had left clean, each step spread
       them further, and the round fell back with its 321 changes lost.
     - high
     - Section 12: after the last attempt the drops and restores are made
       once more and the nets left are routed in one settling attempt;
       settling without routing follows only where that drops nothing or
       the settling attempt fails too.
     - tests/tool/test_settling_route.py and the settle tests of
       test_route_checks.py and test_dropped_changes.py, written apart
       from the code with stand-in workers; the small cases' replay tests
       made no settling route
     - covered with stand-in workers; no full-size run yet
   * - Handoff hold checked at the out_clk edge of its own launch
     - The core loads the handoff registers only at core edges where out_clk
       falls, yet the SDCs checked hold against the out_clk rise of the
       launch edge. out_clk comes through the divider, so on the CI start its
       registers were clocked 242 ps after the handoff's against a 145 ps
       path, all nine handoff endpoints failed hold by up to 128 ps at
       func/SS, and the full-size stock repair added about 1,900 hold
       buffers at the output registers.
     - medium
     - FFT engine section 3: hold is checked against the out_clk rise one
       core period before the launch (set_multicycle_path -hold 1 -start),
       and an assertion in fft_core checks the load edges.
     - the assertion in every FFT testbench run, seen to fail with
       handoff_load freed from output_phase_q (tests/cases/fft/tb/mutants.sh)
     - covered
   * - A core reset changes the configuration write enable in its window
     - The status flops behind host_ready were cleared asynchronously by the
       core's reset, so rst_core_n falling as a configuration write was
       taken could switch the enable inside the configuration flops' setup
       window, and a register that a core reset must keep could hold a mix
       of old and new bits that nothing resets. With the status flops
       cleared through a synchronizer, the enable stayed open for two sample
       edges at which host_ready was already 0, so a write that was never
       transferred changed the configuration.
     - high
     - FFT engine sections 4 and 5: the status flops take the core's reset
       through u_host.u_status_reset_sync, which only the sample reset
       clears, and the ports still close with the reset itself. Each write
       is committed two sample edges after its transfer, only if that
       synchronizer shows the crossing reset released at the transfer's
       edge, and the busy acknowledge waits for the staged writes.
     - reset-domain check tests/constraints/reset_domains.py in CI, which
       lists exactly the three configuration registers on the RTL before
       the synchronizer and nothing on the present, with its own bad cases
       in tests/cases/resets; the bench run reset_offer (func and bringup,
       every size), which offers writes to the closed port around core
       resets, withdraws them and checks the next frame against the old
       configuration, and which failed on the RTL before the staged commit
     - covered; the mix of bits at the one edge left open is excluded by
       structure (one synchronized bit gates the whole write), not shown by
       simulation
