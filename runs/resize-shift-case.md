# Resizing with shifts on the small case resize_shift

The case (tests/cases/resize_shift) holds one setup path at SS through
`driver`, an SLVT INVx1 whose output net runs 21 um to `tail_0`. The rest
of the path is protected, the registers have no stronger size that
`cells.dont_use` allows, and no buffer master is given, so the only lever
is a resize of the driver. Its row holds, from the left, the register
`launch`, two free sites (one FILLER), `side_gate` (NAND2x1, 6 sites),
`driver` (3 sites) and the register `side_q`. INVx2 is one site wider, so
it fits only if the driver and side_gate both shift one site left. In
OpenSTA on the start, INVx2 in place of INVx1 took 8.2 ps off the path at
SS with the start's parasitics. The case was built by
`tests/cases/build_case.sh resize_shift` in 77 s on three cores.

## How it was run

The tool, the extraction and the judge were run by the small-case suite
with the tool code of commit 2676f9e (the tree at commit 3f9334d), and
the replay, sign-off and comparison by hand on its output:

    python3 -m pytest tests/small -q
    python3 -m tregaron_eco.cli replay build/cases/resize_shift/eco/changes.tcl \
        build/cases/resize_shift/start/6_final.odb build/cases/resize_shift/eco-check/replay.odb
    signoff run build/cases/resize_shift/eco-check/resize-shift.toml \
        --only placement,routing,frozen --out build/signoff/resize_shift-result
    signoff run signoff/resize-shift.toml --only frozen --out build/signoff/resize_shift-kept

build/cases/resize_shift/eco-check/resize-shift.toml was written by
`run_block.result_config` from signoff/resize-shift.toml and the tool's
report, which gives two shifted cells, so it keeps ports, logic, clock
tree, pins and outline frozen and leaves placement out. The moved-cell
figures of tool, judge and sign-off were compared by
`run_block.moved_agreement` on the same files.

## Result

The tool kept one change in round 1, a resize with shifts, and changes.tcl
holds it as:

    eco::resize 2 driver INVx2_ASAP7_75t_SL
    eco::move 2 driver 5.454 4.320 R0
    eco::move 2 side_gate 5.130 4.320 R0
    eco::remove_fill {5.454 4.320 5.670 4.590}
    eco::remove_fill {5.130 4.320 5.454 4.590}
    eco::route 1 {enable far_net head\\\[3\\\] side_d side_in}
    eco::check_routes 1 {enable far_net head\\\[3\\\] side_d side_in} {markers 0 opens 0}

The five routed nets are every net of the driver and of side_gate. The
route was clean at its first attempt, the deck check found no new marker,
no untouched net moved, and the round was good after extraction. The
trial predicted +5.03 ps at capture/D and the extraction gave +2.83 ps,
because the estimate put 2.15 fF on far_net against 2.90 fF extracted.
The run took 30 s. The figures are given below.

| Figure | Start | Result |
|---|---:|---:|
| capture/D setup slack at func/SS, judge (ps) | -2.99 | +2.83 |
| capture/D hold slack at func/FF, judge (ps) | 41.66 | 39.67 |
| func/SS TNS, judge (ps) | -2.99 | 0.00 |
| Standard-cell area (um2) | 2.143 | 2.158 |
| Start cells moved, report.json / judge / sign-off | | 2 / 2 / 2 |
| Largest displacement, report.json and judge | | 0.054 um (1 site) of 4 sites |

report.txt gives:

    start cells moved 2, largest displacement 0.054 um or 1.00 sites, against a bound of 4 sites
        driver from 5.508 4.320 to 5.454 4.320, 0.054 um
        side_gate from 5.184 4.320 to 5.130 4.320, 0.054 um

The judge passed every bar (JUDGE PASS), its shift bar among them. The
replay ended with status 0, so its netlist and wiring digests equal those
that changes.tcl records for the result (netlist 327fbc05..., wiring
be826504...). Sign-off of the result with the written configuration:

    PASS  placement    4 of 4 items passed, 1 s
    PASS  routing      4 of 4 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 9 s

with `cells_moved` 2, `cells_resized` 1 and `nets_rerouted` 5. With the
case's own configuration, which keeps placement frozen, frozen fails as
it must:

    fail placement: 2 changes: driver (was 5.508 4.32 R0, is 5.454 4.32 R0), side_gate (was 5.184 4.32 R0, is 5.13 4.32 R0)

The small-case suite gave the case 11 passed and 4 skipped (the checks of
other single cases).

## Checks seen to fail

The judge's shift bar was given a copy of the result with side_gate 5
sites from its start place, and one with it a row up and flipped; both
gave `JUDGE FAIL: shift`. The comparison of moved cells was given a copy
of the judge's result with `entry` moved one site as well, and gave
`moved cells differ: tool 2, judge 3, signoff 2`.

## Not run or not checked

No sign-off group but placement, routing and frozen was run on the
result (no timing, equivalence, DRC or LVS), and run_block.py did not run
on the case, since the case has no sign-off timing configuration. The
case moves cells into a free run and leaves no site empty, so the
reservation of vacated sites, and the revert or drop of a shift with its
fill removal, were not exercised. No CI or full-size run has had
`setup.shifts` set. No test written apart from the code reads the case.

The whole suite at this commit gave 17 failed, 181 passed and 62 skipped
in 40 minutes. Ten of the failures are the downsize and flop_resize
cases of the README's known issues. The other seven (held_wiring three,
hold_sram one, bad_input netlist_differs and sdc_no_match, and
test_replay's run of the surviving changes) failed in the same way with
an archive of commit d3ea1e1, the branch's base, run on the same builds.
