# Levers beside the mirrored row-end taps

The stock flow puts a TAPCELL_ASAP7_75t_R at the right end of every row
segment, in FN (MY) on N rows and in S (R180) on FS rows. The tap master is
listed in the neighbour file (TAPCELL_WITH_FILLER to its left), so the first
text of rule 4 of the specification's front-end markers section refused
every lever on a cell that abuts one. In the first round of a full-size run
it refused 11 Vt swaps, 7 buffers, 2 resizes, a clone and a downsizing,
among them Vt swaps of the launch registers u_core.twiddle_data_q[24], [78],
[95] and [96] of failing multiplier paths. This record counts what the rule
touched on the full-size FFT start, shows with the kit's deck what each kind
of change does beside such a tap, and gives the narrowed rule's figures.

## 1 Cells on failing paths beside a mirrored tap

The start is build/fft-full/results/asap7/fft_full/base/6_final.{odb,def,spef},
read only. tests/analysis/mirrored_taps.tcl timed it in OpenROAD with the SS
Liberty of all three flavours and fakeram7_256x32, the mode SDC
tests/cases/fft/sdc/func.sdc and the start's SPEF, and wrote the ten worst
paths of every failing setup endpoint (about 11 minutes, most of it loading).
tests/analysis/mirrored_taps.py then read the DEF for the taps and their
abutting cells, and counted the levers:

    TAPS_PATHS=10 openroad -no_init -exit tests/analysis/mirrored_taps.tcl
    python3 tests/analysis/mirrored_taps.py --def 6_final.def --paths paths10.tsv --lef ...

The figures of the start are given below.

| Figure                                          | Count |
|-------------------------------------------------|------:|
| failing endpoints (func/SS)                     |    47 |
| paths kept (up to 10 per endpoint)              |   434 |
| cells on those paths                            | 1,001 |
| mirrored taps (TAPCELL_ASAP7_75t_R, MY / R180)  | 706 / 706 |
| cells abutting a mirrored tap on its left       | 1,412 |
| of which fill or decap                          |   925 |
| path cells abutting a mirrored tap              |     7 |
| off-path loads of path nets abutting one        |     2 |

The seven path cells are the launch registers u_core.twiddle_data_q[24],
[78] and [95] (DFFHQx4_ASAP7_75t_R in FS, beside R180 taps) and [21] (in N,
beside an MY tap), all ending at x = 83.700 um, and the full adders _63050_
(N), _65456_ and _65471_ (FS) (FAx1_ASAP7_75t_R). With three paths per
endpoint (133 paths) the count was five, without [21] and [24].
u_core.twiddle_data_q[96] also abuts an R180 tap, but lies on none of the ten
worst paths of an endpoint of the start.

The table below gives, for each lever kind, the candidates on those cells
that rule 4 refused before and that the narrowed rule refuses.

| Lever                    | Refused before | Narrowed rule |
|--------------------------|---------------:|--------------:|
| Vt swap (R to L, R to SL) |            14 |             0 |
| resize to a wider master  |             0 |             0 |
| buffer removal            |             0 |             0 |
| downsizing an off-path load |           0 |             0 |

Neither DFFHQx4 nor FAx1 has a stronger size in the kit, no buffer on the
paths abuts a tap, and the two off-path loads (place5762 and place5772,
BUFx2_ASAP7_75t_L) have no smaller size. The three full adders can be
cloned, but a clone is judged where it is placed. The buffers and the clone
that the run's first round refused were refused at free sites, and 925 of
the 1,412 sites beside a mirrored tap hold fill or decap. The count of new
cells is not repeated here, because it depends on the placement search of
the run.

## 2 What the deck shows

tools/mirrored_tap_junctions.py read the tap master and its orientations
from the start's DEF and drew each of the 636 masters of the kit against the
left of the tap, in both orientations of the row, with the front-end deck
statements, reference filler and difference of tools/neighbour_markers.py.
Each pair was drawn in the row alone and between rows that hold one-site
fillers and a tap in their own orientation, with nothing to the right of the
tap. The run took 7,756 configurations in 471 s on two cores:

    mirrored_tap_junctions: 636 masters beside 2 mirrored tap orientations, 36 junctions
    with markers, 0 of 10176 flavour swaps adding markers, 7756 configurations, 471.0 s

The changes of the masters that abut the start's mirrored taps (41 masters
beside MY taps, 40 beside R180 taps, fill included) are given below as the
narrowed rule judges them from the file (`start_changes`).

| Change beside the tap                 | MY: no marker | MY: marker | R180: no marker | R180: marker |
|---------------------------------------|--------------:|-----------:|----------------:|-------------:|
| flavour swap, every flavour pair      |           140 |          0 |             136 |            0 |
| resize to a wider master              |           160 |          0 |             150 |            0 |
| removal (the sites become fill)       |            70 |          0 |              68 |            0 |
| new cell on the free sites, any master |          633 |          3 |             633 |            3 |

Every flavour swap of every master was also judged directly, as the markers
of the row after the swap less those before, in both contexts and both cell
orientations. None of the 10,176 adds a marker. The three new cells that add
markers are TAPCELL_WITH_FILLER in R, L and SL, with one NSELECT.W.1 and one
PSELECT.W.1 marker each, as beside an unmirrored tap. The other junctions
with a difference are AO332x1 and OA332x1 in every flavour between filled
rows, where the 11 GATE.S.1 markers whose boxes cross the row edge are gone.
That is most likely the filled rows and not the tap, which was not checked
apart. The narrowed rule therefore refuses the removal of an AO332x1 or
OA332x1 beside a mirrored tap, and no such cell abuts one in the start.

## 3 Result and what was not run

Rule 4 now judges a change on the left of a mirrored tap that the tap file
covers from the deck's results, and all 14 Vt swaps of section 1 pass it.
The rule is unchanged for a change on the right of a mirrored tap, for a tap
master or orientation that the file does not hold, and for mirrored
AO332x1 and other listed masters. tests/unit/test_mirrored_taps.py tests the
allowed and still refused cases, and `python -m pytest -q tests/unit
tests/tool` gave 991 passed and 4 expected failures.

No full-size run was made with the narrowed rule, so its effect on TNS is
not measured. The deck results were not checked against a deck run on a
real database with a swapped register beside a tap. The file holds the
start's tap master only, and must be generated again for another start.
