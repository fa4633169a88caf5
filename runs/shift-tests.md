# Tests of resizing with shifts

The tests of resizing with shifts were written from the specification
(sections 8, 9, 11.4.6, 12, 13 and 16) and run on the tool code of commit
48d2dc2. They are tests/small/test_shifts.py on the case resize_shift,
tests/tool/test_shifts_run.py with the stand-in workers, whose site export
now also gives cell status, blockages and halos, and the shift tests of
tests/eco/test_result_config.py for run_block. The small case was built by
`tests/cases/build_case.sh resize_shift` on three cores.

## Result

    python -m pytest tests/unit tests/tool -q                 729 passed, 2 xfailed in 43 s
    python -m pytest tests/eco -q                             55 passed in 2 s
    python -m pytest tests/small/test_shifts.py \
        tests/small/test_cases.py -k "resize_shift or test_shifts"
                                                              22 passed, 4 skipped, 1 xfailed in 122 s

The kept change moved `driver` and `side_gate` one site left, as in
runs/resize-shift-case.md. report.json, the DEF of start and result, the
judge and sign-off's `cells_moved` each gave 2. Sign-off of the result
with the configuration that run_block writes passed placement, routing
and frozen, and with the case's own configuration, which keeps placement
frozen, failed frozen.

## Fault found

A changed net that reaches a top-level port is never estimated in a
trial. The layout worker's netlist reply gives no port positions, so the
coordinator builds no Steiner tree for such a net and the trial times it
on the last extraction. In resize_shift, side_gate's input nets `enable`
and `side_in` are routed and checked but absent from the round's estimate
samples, which hold `far_net`, `side_d` and `head[3]`. In the stand-in
run, the trial of the shift carried no parasitics for `n_in` and `g_y`,
the pushed cell's port nets. Both tests stay as expected failures
(`test_port_nets_of_moved_cells_are_estimated`).

## Checks seen to fail

The tests were run with each temporary edit below, which was then taken
out. The stand-in and run_block files were run whole, and the small file
only for the tests that each edit aims at. The table gives the tests that
failed, with lines of their output.

| Edit | Tests that failed |
|---|---|
| plan of most displacement in `shift_plan` | stand-in shift and its figures |
| pushed cells' nets left out of the candidate | stand-in estimate (`g_a`), small estimate (`not estimated ['side_d']`) |
| move edits give no routed nets | stand-in routes (`route leaves out ['g_a', 'g_y', 'n_in']`), deck marker, drop; small routes (`never routed ['side_in']`) |
| no fill removal on landing sites | stand-in shift and revert (`no fill removal covers 3.24 to 3.402`), small change list |
| every start cell movable | all twelve stand-in neighbours that never move, the bound, revert and drop; small (`register side_q moved`) |
| blockages and halos left out of the site map | stand-in hard, soft and halo neighbours |
| bound plus one, bound minus one | stand-in bound of 1, bound of 2 |
| `setup.shifts` ignored | stand-in key unset and false; small key off (`changes with move edits: [(2, 'kept')]`) |
| revert and drop without their move edits | stand-in revert and drop |
| report's moved count plus one | stand-in figures; small (`{'report': 3, 'layout': 2, 'judge': 2, 'signoff': 2}`) |
| moved cell given orientation MY | small row and orientation (`driver changed orientation ... 'N' to ... 'FN'`) |
| changes.tcl's move x one site off | small change list, replay (`round 1: wiring digest bd68c6bb..., recorded be826504...`) |
| the test's wrong move made right | small wrong-move replay (`replay of a wrong move passed`) |
| run_block keeps placement | run_block tests, small sign-off without frozen placement |
| run_block reads `count` for the moved cells | run_block moved count, config choice, agreement |
| run_block ignores a difference, or a missing `cells_moved` | run_block agreement cases |
| run_block writes an unknown key | `signoff validate` of the written file |
| frozen check given the file without placement | small frozen-placement failure (`assert 0 != 0`) |

## Not checked

The fanout cone of a moved cell's nets in the trial's set A is not
checked, because the stand-in scenario worker derives its cones from the
world and the small case's side_q/D is unconstrained. The reservation of
sites that a kept shift leaves empty is not exercised, since neither
world's plan leaves a site empty. The bound across rounds, a shift of a
cell that may not move itself, and cells that the tool inserted as
neighbours are not tested. No CI or full-size run has had `setup.shifts`
set.
