# Deck check of new wiring on the full-size start

The tool's full-size result of commit f73aebb added 34 markers of the
kit's KLayout deck that the start lacks, 33 of them on nets that its ECO
route changed (signoff-full.md, section 7), because the route's own check
knows only the technology LEF's rules. The deck check of the
specification's section 12.1 now runs the deck's routing rules on the
windows of each route's new wiring. This record gives its time on the
full-size start and shows that the start checked against itself gives no
new marker, which is what a round whose wiring matched the start would
give.

## 1 Run

`openroad -python tests/analysis/deck_time.py` (tool code of commit
61ba7c4) read the full-size start
(build/fft-full/results/asap7/fft_full/base/6_final.odb, read only) and
took the 669 nets of the third route of an earlier full-size wiring round
(the `eco::route 3` line of that run's changes.tcl) as the changed nets. Of
them 664 exist in the start; the others are new nets of that round. It
wrote the start's shapes, then the shapes of the windows of all nets and of
every other net, and ran four checks on three cores: all nets in a fresh
work folder, all nets again with the start's markers kept, and in a second
folder every other net and then all nets, so that the start's markers of
part of the tiles came from other windows. Each check compared the start
with itself. The machine ran another helper's sign-off beside it, with
three KLayout processes of its own.

## 2 Figures

The shapes written from the database are below.

| Shapes | Tiles (0.5 um) | Shapes | Time (s) |
|---|---|---|---|
| whole start, once a run | | 2,998,594 | 11.0 |
| windows of 669 nets | 6,120 | 906,175 | 17.4 |
| windows of 335 nets | 3,687 | 634,766 | 15.5 |

The checks are below. Round is the deck on the windows in 11 runs of
KLayout (7 for 335 nets), start the deck on the start's tiles that the
round's markers on changed nets touch and that the work folder does not
hold yet.

| Check | Round (s) | Start tiles | Start (s) | Total (s) | Markers on changed nets | New |
|---|---|---|---|---|---|---|
| 669 nets, first | 161.9 | 42 | 14.7 | 177.3 | 42 | 0 |
| 669 nets, again | 152.5 | 0 | 0.0 | 152.9 | 42 | 0 |
| 335 nets, first | 120.6 | 22 | 13.0 | 134.1 | 22 | 0 |
| 669 nets, after 335 | 143.0 | 20 | 10.0 | 153.6 | 42 | 0 |

A route attempt of a 669-net round therefore spends about 3 minutes on the
check at three cores (17 s of shapes and 150 to 180 s of deck), and the
first load of a run 11 s more for the start's shapes. An earlier run of the
same steps from scratch scripts, on a quieter machine, took 161, 146, 138
and 170 s for the four checks, also with no new marker. The 11 runs of
KLayout took 27 to 49 s each there, and the check's Python process peaked
at 1.0 GB. In a profile of the largest run, the rules that read M1 took
about half of the time, the two V1.M1.EN.1 checks a quarter.

## 3 Fidelity

On the worker test block, the shapes that the check writes from the
database and the routing layers of sign-off's stream of the same
database (tests/signoff/stream_gds.py, pins merged into drawn shapes)
give the same 353 markers of the 103 rules kept, by rule and box, over the
whole die (tests/workers/test_deck_check.py). The first version left out
wire patches (RECT), which OpenDB's path iterator skips. That made false
V1.M2.EN.2 markers at stacked vias in a routed round of the test block,
and 559 extra markers over the die in the comparison, which fails on it.

## 4 A routed round of an earlier run

The round database of an earlier full-size run with the nets routed on M2
to M7 (build/attempts/a4-session5/fft-full/work/round_1/round.odb, started
17:13 UTC on the day of this record; 393 changes, three routes, fill
placed, func/SS TNS -461.7 ps at its end) was checked against the start
with the same steps, by a scratch script (not kept) that calls the
functions of tests/analysis/deck_time.py, on the 673 nets of its three
`eco::route` lines. It took 175 s on three
cores (6,092 tiles, 44 start tiles) and found the markers below.

| Rule | New markers | Nets |
|---|---|---|
| V5.M6.AUX.2 | 28 | 12 |
| V1.S.4 | 3 | 6 (two on each marker) |
| M4.S.5 | 2 | 2 |
| M1.S.6 | 1 | 1 (`_02905_`, whose new wiring the marker touches) |

These are the counts by rule that whole-die sign-off found on the result of
commit f73aebb (signoff-full.md, section 7), whose round had the same
settings. Whether they are the same places was not compared, since that
result's database has been overwritten. The M1.S.6 marker, whose cause
sign-off did not find, touches the new wiring of a routed net. In a run
with the check on, the 20 nets would have been routed again with their
neighbours released, and their changes dropped if they still failed.

## 5 Wiring that a route took away

Sign-off's whole-die DRC of the two-round result of commit f16dbb6
(runs/tool-full-attempts.md, section 17.1) found one marker that the start
lacks, M4.S.3 at 105.185 72.144 105.185 72.15 um. It marks the line end of
net5671's M4 wire (x 104.361 to 105.185 um, y 72.144 to 72.168 um), 15 nm
left of an M4 pad of VDD (105.2 72.078 105.304 72.102 um). In the start,
net5220's M4 wire (103.569 72.192 105.681 72.216 um) lies on the next track
up and runs over that end. The rule sizes every M4 shape by 48 nm across
its track before it measures 40 nm between line ends, so net5220's sized
wire merged with net5671's end and left no edge there. Round 1 routed
net5220 off that track and uncovered the end. Neither net5671 nor VDD
changed, so the check of commit f16dbb6 did not keep the marker. Commit
453f277 passes the routed nets' start wiring to the check as vacated
wiring (specification, section 12.1).

`openroad -python tests/analysis/deck_vacated.py` (tool code of commit
453f277) read the start and that result (build/eco/fft-full/final.odb of a
clean clone of commit f16dbb6, read only). It took the tiles that the
layout worker takes when it routes net5220 alone, those of net5220's
wiring in the result and in the start, and wrote the result's shapes in
them and the whole start's shapes. It then ran the check twice on two
cores with net5220 as the routed net, first with net5220's 510 start
shapes (41 on M4) as vacated wiring and then with none. The machine ran
other jobs beside it (load average about 4).

    with: 22.0 s, tiles 303, start tiles 5, round markers 121, candidates 13, new markers 1
      M4.S.3 105.185 72.144 105.185 72.15 net5220 net5671
    without: 14.2 s, tiles 303, start tiles 0, round markers 121, candidates 0, new markers 0

The two checks are compared below.

| Vacated wiring | Round markers | Kept as candidates | In the start too | New |
|---|---|---|---|---|
| net5220's start shapes | 121 | 13 | 12 | 1 (M4.S.3, on net5220 and net5671) |
| none | 121 | 0 | 0 | 0 |

The check with net5220's old wiring finds sign-off's marker with the same
rule and box, under net5220. By section 12.1 of the specification, a run
with commit 453f277 would therefore route net5220 again with net5671
released; no such run has been made. Without vacated wiring the marker is
not kept, as in the check of commit f16dbb6. The other 12 markers near
net5220's old wiring are in the start at the same places.
tests/unit/test_deck_vacated.py checks the same rule in CI on shapes that
the test writes, and it fails on the check of commit 836ad85.

Only net5220 was given as routed, not every net of that round's routes, so
the time and the candidates of a whole round with vacated wiring are not
measured. The old wiring of released nets is not vacated wiring
(specification, section 12.1), and its removal can uncover a line end in
the same way; no case of that has been looked for.

## 6 Not run

The check has not yet run inside a tool run on the full-size start, so
its effect on a round's kept changes and time is not measured. The check
was not compared with sign-off's stream on the full-size die; on the
worker block the two agree (section 3). A tool run on the CI start with
the check on (one wiring round of 16 changes, 432 tiles) checked its one
route in 36 s on one core and found no new marker; that run was not
signed off.
