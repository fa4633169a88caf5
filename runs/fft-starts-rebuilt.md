# FFT engine starts rebuilt for the handoff hold and the status reset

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

`make bench-mutants` repeats that fault beside three others (binary FIFO
pointers, a FIFO word overwritten before it is read, a twiddle bus loaded
while its request is pending), each caught by its own bench check.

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
