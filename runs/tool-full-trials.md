# Tool trials on an earlier full-size candidate

These runs took `tregaron-eco run` over a routed full-size candidate that
is not a start: the FFT engine at a core period of 1,750 ps, on sources
before the last RTL change (runs/fft-flow-attempts.md, section 10), with
its mode SDCs copied at a core period of 1,600 ps so that setup fails. The
run configuration was tests/cases/fft/eco-full.toml pointed at that
candidate, with the wire-free round alone (rounds.wiring = 0) and two
threads a worker. The figures are the tool's own, from its workers'
timing of the candidate's SPEF. Neither sign-off nor the judge was run on
the outputs, so no bar is claimed met.

At 1,600 ps the candidate misses setup in func/SS alone (157 violations,
WNS -101.3 ps, TNS -7,277 ps). Every other scenario meets setup and hold.

| Run | Code | Setup candidates | Accepted | func/SS WNS, TNS at the end (ps) | Run time |
|---|---|---|---|---|---|
| a | commit 89384d9, first wiring round | 1,955 | 0 in the 30-minute repair time | unchanged | stopped in round 2 |
| b | commit 90bcee8 without its repeated draws | 1,243 | 328 Vt swaps | -45.5, -72.1 | 17.1 min |
| c | commit 90bcee8 | 1,406 in two draws | 318 Vt swaps | -38.0, -50.4 | 18.4 min |

Run a tried each candidate alone in every scenario (about 4 s a trial and
its undo on a loaded machine) before it accepted any, so the round's time
ran out first. Runs b and c rank the candidates by the saving that each
corner's Liberty gives on the cell's own stage, try them in batches whose
members share no failing endpoint, and keep a batch only if each member
recovers at least 0.1 ps at its own endpoints (doc/specification.rst,
section 11.2). In run c the repair step took 840 s, loading 100 s, the
start's maps 37 s, and each scenario worker peaked at 1.5 to 1.7 GB.

Run c left three endpoints failing, each with the reason path_exhausted:
every cell on their paths is SLVT already or has no faster flavour with
equal pin shapes, and the wire-free round cannot resize or buffer. The FF
leakage grew by 0.78 uW of the 2.89 uW allowance (2.7% of the start).
