# First tool runs on the reduced FFT engine

These runs took `tregaron-eco run` with the real OpenROAD workers over the
reduced FFT start (runs/fft-reduced-start.md) while the coordinator was
being written, at commits between eefa924 and a10a58c. The figures are the
tool's own, from its extraction and its workers' timing. Neither sign-off
nor the judge has been run on their outputs, so no bar is claimed met.

| Run | Start | Result | Time |
|---|---|---|---|
| Mode SDCs at 1,600 ps | 4 hold misses at FF (SRAM ce_in and we_in, both modes) | 2 HB1 delay cells, round good after the tool's extraction, exit 0 | 5.5 min |
| Mode SDCs at 1,450 ps, Vt swaps only | func/SS WNS -88.6 ps, TNS -2,997 ps over 68 endpoints | 208 Vt swaps, WNS and TNS 0 in all six scenarios, FF leakage +1.48%, area unchanged, the 4 SRAM hold misses left; exit 0 | 7.7 min |
| Same, two wiring rounds | as above | round 1 accepted 189 Vt swaps, 42 resizes, 2 buffers and 2 delay cells; its route of about 170 nets took about 85 min, then fill failed (DPL-0050); exit 1 with the start as output | 92 min |

The 1,450 ps runs used mode SDCs with a tighter period than the flow's,
only to give the setup engine work; they are not a start of the block.

The fill failure came from fill limited to RVT fillers, which commit
a10a58c mended; the wiring run has not been repeated. The route time is
the open fault: the layout worker sat in the router's pin-access set-up
for most of the 85 minutes, and at full size a route would pass the
configured limit of 5,400 s.

## Runs with the ranked setup queue

Three later runs on the same reduced start, with the mode SDCs at 1,450 ps,
decided the changes of commits 90bcee8 to 28ce024. Their figures are the
tool's own.

| Run | Code | Result | Time |
|---|---|---|---|
| One wiring round, 10 minutes of repair | commit 90bcee8 | 45 changes accepted before the repair time ran out (665 candidates left, wiring-round trials of resizes and buffers take several seconds each on a loaded machine); the route's check then failed on ODB-0370, exit 1 with the start as output | 18.8 min |
| Wire-free round, as in CI | commit 90bcee8 | 130 Vt swaps; 41 of the 42 failing endpoints fixed, func/SS WNS -75.3 to -1.0 ps, FF leakage +0.6% | 7.7 min |
| Same, with the bound on what a batch may cost other endpoints | commit 28ce024 | the same 130 swaps and the same endpoint left | 8.3 min |

ODB-0370 came from the check of routed nets, which destroys far nets in a
copy of the database: the flow marks the two RTL clock buffers dont-touch,
and odb refuses to disconnect them. Commit 2796f1e clears the marks in the
copy. The endpoint left has the reason path_exhausted: the tool finds no
faster flavour with equal pin shapes, and no stronger size, for any cell
on its worst path. The first ranked queue's result is 1 ps short where the
earlier queue, which tried every candidate alone, cleared every endpoint
with 198 swaps (runs/tool-reduced-ci.md).
