# FFT engine starts rebuilt for the handoff hold and the status reset

The starts of this record were replaced by those of commit 687e9b9, whose
host port commits each write two sample edges after its transfer
(runs/fft-starts-staged-writes.md). The figures below are of the starts of
commit fe7bcad and the tool's runs on them.

Commit fe7bcad changes the FFT engine's RTL and constraints, so every FFT
start is a new start with a new baseline.

- The locked func, bringup and flow SDCs check hold from the five handoff
  registers into the divided clocks against the out_clk edge one core
  period before the launch (set_multicycle_path -hold 1 -start). The core
  loads the handoff only at core edges where out_clk falls, which an
  assertion in fft_core now checks in every bench run. Before, hold was
  checked at the out_clk rise of the launch edge itself, which the RTL
  never exercises: all nine handoff endpoints of the CI start failed it by
  up to 128 ps, and the full-size stock repair added about 1,900 hold
  buffers at the output registers (runs/fft-flow-attempts.md, section 11).
- The host's status flops, which decide the configuration registers' write
  enable, take the core's reset through u_host.u_status_reset_sync instead
  of being cleared asynchronously by it, so a core-only reset can no longer
  leave a configuration register with a mix of old and new bits.

The flow settings, floorplan and periods are unchanged: 1,335 ps at full
size for the first start and the netlist drop, 540 ps for the CI start.

## 1. Checks seen to fail on the RTL before the change

The reset-domain check (`make resets`) on the RTL with fft_host.sv of
commit 4e05dc1, at the CI and the full size alike:

    fft-ci  fft_engine  65 registers with an asynchronous reset, 7 exempt first stages, 0.2 s
         60  rst_core_n + rst_sample_n
          5  rst_sample_n
      u_host.config_inverse_q  rst_core_n  D <- u_host.busy_acknowledge_q, u_host.twiddle_request_q,
          u_host.u_alive_sync.stage1_q, u_host.u_busy_sync.stage1_q, u_host.u_twiddle_acknowledge_sync.stage1_q ...
      u_host.config_offset_q  rst_core_n  D <- (the same five) ...
      u_host.config_schedule_q  rst_core_n  D <- (the same five) ...
    RESETS FAIL

On the present RTL it passes for the FFT engine at the CI, full and drop
sizes and for the LDPC decoder. The handoff assertion, with output_phase_q
taken out of handoff_load, fails all eleven CI bench runs:

    [917000] %Error: fft_core.sv:551: Assertion failed in fft_tb.dut.u_core:
        fft_core: handoff changed at a core edge where out_clk rises

`make bench-mutants` repeats that fault beside four others (a binary write
pointer, a binary read pointer, a FIFO word overwritten before it is read,
a twiddle bus loaded while its request is pending), each caught by its own
assertion. The checks of the pointers and held buses were first written in
the bench with hierarchical names, which sign-off's design check refuses
(38 places where the bench reaches inside the design) and which break its
gate-level and mutant builds, so they are assertions in fft_fifo.sv and
fft_host.sv since commit c2d2328. Synthesis removes assertions, so the RTL
of the starts below differs from the present only in them; the starts were
not rebuilt from the present RTL, and `make fft-start` does that, with its
digest check, since the RTL enters the stamps. Synthesis alone of the
present RTL at full size (FFT_SYNTH_ONLY=1 run_flow.sh full 1335, commit
eef0650) gave a 1_2_yosys.v byte-equal to the first start's
(`71a0673ae9a134f1c1e8389714308a62f758caa3c48a0525fc239759008bb6e9`); the
later stages and the drop's synthesis were not run again.

## 2. CI start

`make fft-ci-start` at commit fe7bcad took 628 s at NUM_CORES=4. The judge
(tests/judge/judge.py measure tests/cases/fft/judge-ci.toml) gives the
figures below, before the change from runs/fft-ci-start.md.

| Figure | Before | fe7bcad |
|---|---|---|
| func/SS WNS, TNS (ps) | -34.34, -173.18 | -16.17, -75.35 |
| func/SS setup failures | 11 | 9 |
| Hold failures, each scenario | 9 | 0 |
| Standard cells | 5,140 | 5,190 |
| Standard-cell area (um2) | 691.0 | 698.0 |
| RVT share of cells | 70.3% | 71.7% |

The hold failures are gone in every scenario, and func/SS WNS is 3.0% of
the period, under the 5% to 10% that the requirements set for each block's
start; the CI size is no block start and keeps its period. Sign-off on the
start (`signoff run signoff/fft-ci.toml --only logic,layout,timing`) passed
every check but slack, which holds the nine setup misses (pending list),
rtl (pending, as before), and power and IR drop, which have no workload
at the CI size (README, known issues). Crossings passed 12 of 12 with the
status reset synchronizer in place.

The tool (`make eco-ci`) keeps no change. Round 1 accepted two pin swaps
and two resizes in 65 trials and routed them clean, but its extraction
left an endpoint worse than at the start, so the round was not good, the
wire-free round could not repair it forward, and the run fell back to the
start. From the report:

    round 1 wiring: draws 2, trials 65, candidates 95, accepted 4, ... routes 1, markers 0, not good
    Output: round 3, fall-back yes, discarded rounds 1 2

The result is then the start itself, which sign-off's frozen group refuses
("frozen.start is the final layout itself"), so run_block now leaves frozen
out of the result's sign-off in that case and says so. eco-check-ci.toml
lists the TNS of func/SS and its nine failing endpoints at their start
figures; the hold endpoints that it listed before are gone with the
multicycle. The first run of the new verdict, before the frozen case was
handled, ended RUN_BLOCK FAIL on sign-off's frozen error; the second on the
moved-cell count that frozen gives, which run_block now takes from the tool
and the judge alone when frozen is left out.

## 3. First start

`FFT_ROUNDING=half_up tests/cases/fft/flow/run_flow.sh full` at commit
fe7bcad, from an empty build folder at NUM_CORES=6 beside the drop's
build, took 3,193 s (detailed routing 1,194 s at a peak of 11.0 GB). The
stock repair is bounded as before (README, known issues). The tree stage
added 630 hold buffers and the global-route stage 506; before the change
the tree stage alone added 1,543 at this period (runs/fft-flow-attempts.md,
section 11). Its digests are now the frozen ones that `make fft-start`
checks:

    54724b98197fcd64aed4955412afac6f3f878fc1904be858b4ca270032f72f99  6_final.v
    94119e65d2c7539bb9177d8eb48a75667fba3ec6cd668ada4bc9ab59f40dba39  6_final.def

The judge and sign-off's timing group, as `make fft-eco` ran them on the
start, give the figures below, beside the earlier start's
(runs/fft-start.md).

| Figure | Earlier start | fe7bcad |
|---|---|---|
| func/SS WNS (ps) | -115.89 (8.7% of P) | -80.56 (6.0% of P) |
| func/SS TNS (ps), failing endpoints | -2,222.84, 47 | -1,075.69, 32 |
| Hold failures at FF, each mode | 0 | 2: host_ready -0.43 ps, u_bank_a_ram0 ce_in -1.42 ps |
| Other scenarios | met | met |
| Standard cells | 38,495 | 37,725 |
| Standard-cell area (um2) | 4,333.6 | 4,283.1 |
| Standard-cell leakage at FF (nW) | 74,313.6 | 71,181.2 |
| RVT, LVT, SLVT cells | 28,027 (72.8%), 2,345, 8,123 | 27,802 (73.7%), 2,286, 7,637 |
| Pointer-bus clock spread | at most 5.86 ps | at most 9.67 ps, against 50 ps |

WNS lies in the band of 5% to 10% of the period, so the period stays
1,335 ps. Sign-off's timing group passed every check but slack, which
holds the setup misses and the two hold misses at FF (pending list):

    fail setup/func/SS: -0.080557 ns ... 32 of 3206 endpoints miss, by 1.076 ns in all
    fail hold/func/FF: -0.001424 ns, u_core.bank_a_ce_q[0]$_DFF_PN0_/QN to u_core.u_bank_a_ram0.g_macro.u_macro/ce_in
    fail output_hold/func/FF: -0.000427 ns, u_crossing_reset_sync.reset_n$_DFF_PN0_/QN to host_ready

host_ready is now the AND of the status flops' ready and the crossing
reset, so its fast path starts at the crossing reset synchronizer.

## 4. Netlist drop's start

`FFT_ROUNDING=even tests/cases/fft/flow/run_flow.sh full` at commit
fe7bcad, started once the new first start had placed its pins, took
3,933 s at NUM_CORES=4 (peak 10.6 GB). All 123 pins of its DEF lie where
the new first start's do. The tree stage added 626 hold buffers and the
global-route stage 1,849. Its digests are now the frozen ones that
`make fft-drop-start` checks:

    27c0ff4db712dc198e619b38ba66ffb497cb6918e12330583a7fcf7731f8b712  6_final.v
    30cf53d67f2106381ebeac4cb6f509741c75447083756aa5fd57276dc7d2ef0c  6_final.def

| Figure | Earlier drop start | fe7bcad |
|---|---|---|
| func/SS WNS (ps) | -20.67 | -34.23 (2.6% of P) |
| func/SS TNS (ps), failing endpoints | -37.28, 3 | -164.16, 12 |
| Hold failures at FF, each mode | 4, at most 0.34 ps | 1: host_ready -1.12 ps |
| Standard cells | | 37,882 |
| RVT, LVT, SLVT cells | | 28,145 (74.3%), 1,970, 7,767 |

As before, the drop keeps the first start's period, and its WNS lies
outside the band (README, known issues).

## 5. Reduced start

`make fft-reduced-start`, on the flow inputs of commit fe7bcad (unchanged
since), took 1,571 s at NUM_CORES=3 beside the two full-size tool runs.
Its digests, which no make target checks, are:

    7679e8aa5f49a11b57811b32c140d86442c86efb5d34a804f5f1fa37690265a8  6_final.v
    cbb9609ec224dd9001693894926c2be546c6b79480151afb91c56744973e3534  6_final.def

Sign-off's timing group (`signoff run signoff/fft-reduced.toml --only
timing`) passed every check, slack included, and the judge
(tests/cases/fft/judge-reduced.toml) read setup, hold and the electrical
limits met in every scenario at 1,600 ps, with 19,224 standard cells
(18,101 RVT, 94.2%) and 2,290.9 um2. `make eco-reduced`, which times the
start at 1,450 ps, was not run on it.

![Placement of the rebuilt first start](pictures/fft-start-fe7bcad-placement.png)

## 6. The tool on the first start

`make fft-eco` ran at commit 06ce377 (the tool of 4e05dc1, with the status
reset synchronizer protected by name in its configuration) beside the
drop's build and tool runs. The tool took 7,327 s, of it 4,864 s in
routes, 2,043 s in setup repair and 1,122 s waiting for the machine's turn
on the route and extraction sessions, with at most 2.2 GB in a scenario
worker. The replay gave equal digests in 564 s, and sign-off's timing,
frozen, placement and routing checks passed on the result but slack. This
is the first full-size run of the settling route: round 1's third route
left one net failing, the settling route of 217 nets passed, and every
round was good.

    round 1 wiring: draws 15, trials 1595, candidates 9955, accepted 185, dropped 3, routes 4, good
    round 2 wiring: draws 12, trials 1205, candidates 6058, accepted 216, dropped 6, routes 3, good
    round 3 wire_free: draws 14, trials 418, candidates 1116, accepted 121, good
    status 1: bars missed: func/SS TNS -206.3 of -1075.7

The judge read the figures below (tests/judge/judge.py compare on the
start's and the result's measurements).

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -80.56 | -52.41 | met |
| func/SS TNS (ps) | -1,075.69 | -206.33 (80.8% cut) | missed, needs -161.35 |
| func/SS failing endpoints | 32 | 8 | |
| Hold failures at FF, each mode | 2 | 0 | met |
| Electrical violations | 0 | 0 | met |
| Standard-cell area (um2) | 4,283.09 | 4,283.88 (+0.02%) | met |
| Leakage at FF (nW) | 71,181.2 | 71,720.2 (+0.76%) | met |
| Start cells moved | | 0 | met |

The change list keeps 260 pin swaps, 222 Vt swaps, 31 resizes, 4 clones,
3 downsizes and 2 hold delays, with 9 reverts. The eight endpoints left
are all top bits of the butterfly's multiplier outputs: four end on stock
buffers (buffer_removal_off), three lost their best change to failed
routes (route_failed) and one has no candidate left (path_exhausted). The
earlier start's best cut was 84.4% (runs/tool-full-attempts.md, section
17). eco-check-full.toml lists the TNS and the eight endpoints at this
run's figures.

![Changes of the run on the first start](pictures/fft-full-06ce377-changes.png)

## 7. The tool on the netlist drop's start

`make fft-drop-eco` ran twice. The first, at commit 3876ad7, ended
RUN_BLOCK FAIL, because its result left one func/SS endpoint 3.16 ps short
and the pending list had no entry for the drop's result, so sign-off's
slack check failed outright and the judge was not run on the result. With
that entry added (commit 1fc82b6) the second run wrote a change list
byte-equal to the first's and ended RUN_BLOCK PASS. The tool took 2,794 s,
the replay 449 s with equal digests.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -34.23 | -3.16 | met |
| func/SS TNS (ps) | -164.16 | -3.16 (98.1% cut) | met, needs -24.62 |
| Hold failures at FF, each mode | 1 | 0 | met |
| Electrical violations | 0 | 0 | met |
| Standard-cell area (um2) | 4,296.86 | 4,297.05 (+0.004%) | met |
| Leakage at FF (nW) | 71,596.7 | 71,653.0 (+0.08%) | met |
| Start cells moved | | 0 | met |

The change list keeps 72 pin swaps, 21 Vt swaps, 9 resizes, 5 downsizes,
2 clones, a cut and a hold delay, with 2 reverts.

![Changes of the run on the drop's start](pictures/fft-drop-1fc82b6-changes.png)

## 8. Sign-off groups

Every sign-off group ran on the rebuilt first start and on the tool's
result (tests/signoff/run_groups.py --start signoff/fft.toml, then
--result signoff/eco-fft.toml --start-done, two jobs each, beside the
drop's groups). On both, every check passed but slack, which is on the
pending list, and antenna, which the kit does not define: function
(design, bench, coverage, gate-level simulation, mutants), logic (size,
structure, equivalence, RTL, crossings, and frozen on the result), layout
(placement, macros, grid, routing, power, IR drop), decks (sampled DRC,
LVS) and timing. The start's function and layout groups ran a second time
after the bench's first crossing checks, which reached inside the design,
had stopped its gate-level, mutant and power builds; their results above
are of the second run, on the present RTL.

    PASS  eco-fft                      drc_whole      1358.3 s
        drc_whole: 32938 markers in 16 rules over 169 windows of build/gds/eco-fft.gds
        drc_whole: 0 markers that the start lacks
    PASS  eco-fft                      new_markers       0.0 s
        start 9358, result 9347, new 0
    RUN_GROUPS PASS

The start's whole-die DRC gave 32,965 markers in 16 rules, against 33,231
on the earlier drop start (runs/tool-drop.md); they were not sorted by
cause again for this start.

The same groups ran on the rebuilt drop start and the tool's result on it
(--start signoff/fft-drop.toml --result signoff/eco-fft-drop.toml, two
jobs), after the bench's checks had moved into the RTL. On both every
check passed but slack (pending) and antenna (not defined by the kit), and
the result's logic is equal to the start's.

    PASS  eco-fft-drop                 drc_whole
        drc_whole: 33210 markers in 16 rules over 169 windows of build/gds/eco-fft-drop.gds
        drc_whole: 0 markers that the start lacks
    PASS  eco-fft-drop                 new_markers       0.0 s
        start 9608, result 9606, new 0
    RUN_GROUPS PASS

The drop start's whole-die DRC gave 33,220 markers in 16 rules.

## 9. CI runs

`.ci/run` on clean clones with an empty HOME (NUM_CORES=4):

| Commit | Outcome | Time |
|---|---|---|
| db73777 | failed: under `make -j3 test` the flow's make joined the caller's job server, ran do-1_synth beside do-yosys and found no netlist | |
| 0c879e0 | passed, after the stage's make was given no MAKEFLAGS | 1,198 s, beside two full-size flows |
| c7397fb | passed | 1,114 s, beside the full-size runs |
| eef0650 | passed | 999 s, beside no other run |
