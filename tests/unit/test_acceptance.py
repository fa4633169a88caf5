# ------------------------------------------------------------------
# test_acceptance.py  Acceptance rule against the start, batch split
# ------------------------------------------------------------------

import itertools
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco.acceptance import (AcceptanceRule, Failure, TrialValues, electrical_ok,  # noqa: E402
                                     endpoint_ok, setup_wns, split_batch)
from tregaron_eco.estimate import Guards  # noqa: E402

SCENARIO = "func/SS"
TOLERANCE = 0.5

# Endpoints of a scenario at the start: the worst path ends at WORST_PIN
WORST_PIN = "u_core/u_bfly/acc_q_reg[17]/D"
SIDE_PIN = "u_core/u_addr/bank_q_reg[1]/D"
MET_PIN = "u_core/u_addr/pass_q_reg[0]/D"
HOLD_PIN = "u_ram3/A[2]"


def start_rule(endpoints=None, electrical=None, scenario=SCENARIO, tolerance=TOLERANCE):
    rule = AcceptanceRule(tolerance_ps=tolerance)
    if endpoints is None:
        endpoints = {WORST_PIN: {"max": -50.0, "min": 12.0},
                     SIDE_PIN: {"max": -20.0, "min": 8.0},
                     MET_PIN: {"max": 3.0, "min": 4.0},
                     HOLD_PIN: {"max": 40.0, "min": -20.0}}
    rule.set_start(scenario, endpoints, electrical or {})
    return rule


def failure_keys(failures):
    return [(failure.pin, failure.check, failure.rule) for failure in failures]


# ------------------------------------------------------------------
# One value against its start
# ------------------------------------------------------------------

@pytest.mark.parametrize("start, value, expected", [
    (5.0, 0.0, None),
    (5.0, -0.01, "met"),
    (0.0, -0.001, "met"),
    (0.3, -0.3, "met"),
    (None, -0.1, "met"),
    (None, 0.0, None),
    (-20.0, -20.5, None),
    (-20.0, -20.4, None),
    (-20.0, -20.51, "worse"),
    (-20.0, -25.0, "worse"),
    (-20.0, -3.0, None),
    (-20.0, 2.0, None),
])
def test_endpoint_against_start(start, value, expected):
    assert endpoint_ok(start, value, TOLERANCE) == expected


def test_endpoint_tolerance_is_the_given_one():
    assert endpoint_ok(-20.0, -20.3, 0.0) == "worse"
    assert endpoint_ok(-20.0, -20.3, 0.25) == "worse"
    assert endpoint_ok(-20.0, -20.2, 0.25) is None


@pytest.mark.parametrize("check, start, value, expected", [
    ("slew", -3.0, -0.5, None),
    ("slew", 0.0, 0.1, "met"),
    ("slew", -3.0, 0.2, "met"),
    ("slew", 2.0, 2.5, None),
    ("slew", 2.0, 2.6, "worse"),
    ("slew", 2.0, 1.0, None),
    ("capacitance", 2.0, 2.1, "worse"),
    ("capacitance", 2.0, 2.0, None),
    ("capacitance", -0.4, 0.01, "met"),
    ("fanout", 3.0, 4.0, "worse"),
    ("fanout", 3.0, 3.0, None),
    ("capacitance", None, 0.2, "met"),
    ("slew", None, 0.3, "met"),
    ("fanout", None, 0.0, None),
])
def test_electrical_against_start(check, start, value, expected):
    assert electrical_ok(check, start, value, TOLERANCE) == expected


def test_setup_wns():
    assert setup_wns([]) == 0.0
    assert setup_wns([3.0, 5.0]) == 0.0
    assert setup_wns([-2.0, 4.0, -7.5]) == -7.5


# ------------------------------------------------------------------
# Tolerance over the whole run
# ------------------------------------------------------------------

def test_small_losses_do_not_add_up_over_the_run():
    # Ten candidates one after another, each costing the same failing endpoint 0.4 ps
    rule = start_rule()
    committed = -20.0
    accepted = 0
    for _ in range(10):
        trial = TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": committed - 0.4}})
        failures = rule.check(trial)
        if failures:
            assert failure_keys(failures) == [(SIDE_PIN, "max", "worse")]
            assert failures[0].start == -20.0
            continue
        rule.commit(trial)
        committed -= 0.4
        accepted += 1
    assert accepted == 1
    assert committed >= -20.0 - TOLERANCE


def test_small_hold_losses_do_not_add_up_over_the_run():
    rule = start_rule()
    committed = -20.0
    accepted = 0
    for _ in range(10):
        trial = TrialValues(SCENARIO, endpoints={HOLD_PIN: {"min": committed - 0.4}})
        if not rule.check(trial):
            rule.commit(trial)
            committed -= 0.4
            accepted += 1
    assert accepted == 1


def test_start_values_stay_after_a_commit():
    rule = start_rule()
    trial = TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -20.4}})
    rule.commit(trial)
    assert rule.start_value(SCENARIO, SIDE_PIN, "max") == -20.0
    assert rule.start_wns(SCENARIO) == -50.0
    later = TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -20.6}})
    assert failure_keys(rule.check(later)) == [(SIDE_PIN, "max", "worse")]


def test_improvement_then_loss_is_measured_from_the_start():
    rule = start_rule()
    rule.commit(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -10.0}}))
    # 5 ps worse than the committed value, 5 ps better than the start
    assert rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -15.0}})) == []


def test_hold_loss_within_tolerance_is_accepted():
    rule = start_rule()
    assert rule.check(TrialValues(SCENARIO, endpoints={HOLD_PIN: {"min": -20.4}})) == []


# ------------------------------------------------------------------
# Endpoints that met at the start
# ------------------------------------------------------------------

def test_met_endpoint_must_still_meet_on_the_max_side():
    rule = start_rule()
    failures = rule.check(TrialValues(SCENARIO, endpoints={MET_PIN: {"max": -0.01}}))
    assert failure_keys(failures) == [(MET_PIN, "max", "met")]
    assert failures[0].start == 3.0
    assert failures[0].value == pytest.approx(-0.01)
    assert failures[0].scenario == SCENARIO


def test_met_endpoint_must_still_meet_on_the_min_side():
    rule = start_rule()
    failures = rule.check(TrialValues(SCENARIO, endpoints={MET_PIN: {"min": -0.2}}))
    assert failure_keys(failures) == [(MET_PIN, "min", "met")]


def test_met_endpoint_may_spend_its_margin():
    rule = start_rule()
    assert rule.check(TrialValues(SCENARIO, endpoints={MET_PIN: {"max": 0.0, "min": 0.0}})) == []


def test_setup_fix_that_breaks_hold_is_refused():
    rule = start_rule()
    trial = TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -12.0, "min": -1.1}})
    assert failure_keys(rule.check(trial)) == [(SIDE_PIN, "min", "met")]


def test_every_scenario_is_checked():
    rule = start_rule()
    rule.set_start("bringup/FF", {MET_PIN: {"max": 30.0, "min": 2.0}}, {})
    trials = [TrialValues(SCENARIO, endpoints={MET_PIN: {"max": 2.0, "min": 2.0}}),
              TrialValues("bringup/FF", endpoints={MET_PIN: {"max": 31.0, "min": -1.1}})]
    failures = rule.check_all(trials, None)
    assert [(failure.scenario, failure.pin, failure.check) for failure in failures] == [
        ("bringup/FF", MET_PIN, "min")]


# ------------------------------------------------------------------
# Scenario WNS
# ------------------------------------------------------------------

def test_start_wns():
    rule = start_rule()
    assert rule.start_wns(SCENARIO) == -50.0
    clean = start_rule({MET_PIN: {"max": 3.0, "min": 4.0}})
    assert clean.start_wns(SCENARIO) == 0.0


def test_loss_on_the_worst_endpoint_has_no_tolerance():
    rule = start_rule()
    failures = rule.check(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -50.1}}))
    assert len(failures) == 1
    wns = failures[0]
    assert (wns.check, wns.pin, wns.rule, wns.scenario) == ("wns", "", "wns", SCENARIO)
    assert wns.start == -50.0
    assert wns.value == pytest.approx(-50.1)


def test_new_worst_endpoint_worsens_wns():
    rule = start_rule({WORST_PIN: {"max": -10.0}, SIDE_PIN: {"max": -9.8}})
    trial = TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -5.0}, SIDE_PIN: {"max": -10.2}})
    failures = rule.check(trial)
    assert [failure.rule for failure in failures] == ["wns"]
    assert failures[0].value == pytest.approx(-10.2)


def test_equal_wns_is_accepted():
    rule = start_rule({WORST_PIN: {"max": -10.0}, SIDE_PIN: {"max": -9.8}})
    assert rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -10.0}})) == []


def test_wns_is_compared_with_the_start_not_the_committed_state():
    rule = start_rule({WORST_PIN: {"max": -10.0}, SIDE_PIN: {"max": -9.9}})
    rule.commit(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -4.0}}))
    assert rule.current_wns(SCENARIO) == pytest.approx(-9.9)
    assert rule.start_wns(SCENARIO) == -10.0
    assert rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -10.0}})) == []


def test_wns_of_untouched_endpoints_comes_from_the_committed_state():
    rule = start_rule({WORST_PIN: {"max": -10.0}, SIDE_PIN: {"max": -9.9}, MET_PIN: {"max": 1.0}})
    rule.commit(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -10.0}}))
    assert rule.current_wns(SCENARIO) == pytest.approx(-10.0)
    assert rule.check(TrialValues(SCENARIO, endpoints={MET_PIN: {"max": 0.5}})) == []


def test_hold_side_has_no_wns_rule():
    rule = start_rule({HOLD_PIN: {"min": -20.0, "max": 10.0}})
    assert rule.check(TrialValues(SCENARIO, endpoints={HOLD_PIN: {"min": -20.3}})) == []


def test_guarded_prediction_counts_for_wns():
    rule = start_rule({WORST_PIN: {"max": -10.0}})
    trial = TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -9.8}}, estimated={WORST_PIN})
    failures = rule.check(trial, Guards(guard_band_ps=0.5))
    assert [failure.rule for failure in failures] == ["wns"]
    assert failures[0].value == pytest.approx(-10.3)


# ------------------------------------------------------------------
# Guards on estimated and coupled endpoints
# ------------------------------------------------------------------

def test_guard_band_applies_to_estimated_endpoints_only():
    rule = start_rule({"a/D": {"max": 3.0, "min": 2.0}, "b/D": {"max": 3.0, "min": 2.0}})
    trial = TrialValues(SCENARIO, endpoints={"a/D": {"max": 4.0, "min": 3.0}, "b/D": {"max": 4.0, "min": 3.0}},
                        estimated={"a/D"})
    failures = rule.check(trial, Guards(guard_band_ps=5.0))
    assert failure_keys(failures) == [("a/D", "max", "met"), ("a/D", "min", "met")]
    assert failures[0].value == pytest.approx(-1.0)
    assert failures[1].value == pytest.approx(-2.0)


def test_guard_band_on_a_failing_endpoint():
    rule = start_rule({WORST_PIN: {"max": -50.0}, "a/D": {"max": -20.0}})
    trial = TrialValues(SCENARIO, endpoints={"a/D": {"max": -16.0}}, estimated={"a/D"})
    assert rule.check(trial, Guards(guard_band_ps=4.5)) == []
    assert failure_keys(rule.check(trial, Guards(guard_band_ps=4.6))) == [("a/D", "max", "worse")]


def test_no_guards_in_the_wire_free_round():
    rule = start_rule({"a/D": {"max": 3.0, "min": 2.0}})
    trial = TrialValues(SCENARIO, endpoints={"a/D": {"max": 0.1, "min": 0.1}}, estimated={"a/D"})
    assert rule.check(trial, Guards.zero()) == []
    assert rule.check(trial) == []


def test_coupling_guard_on_neighbours_that_met():
    rule = start_rule({"n1/D": {"max": 0.8, "min": 3.0}, "n2/D": {"max": 3.0, "min": 3.0}})
    trial = TrialValues(SCENARIO, neighbours={"n1/D": {"max": 0.5}, "n2/D": {"max": 2.5, "min": 1.5}})
    failures = rule.check(trial, Guards(coupling_guard_ps=1.0))
    assert failure_keys(failures) == [("n1/D", "max", "met")]
    assert failures[0].value == pytest.approx(-0.5)


def test_neighbour_failing_at_start_waits_for_extraction():
    rule = start_rule({WORST_PIN: {"max": -50.0}, "n3/D": {"max": -5.0, "min": 2.0}})
    trial = TrialValues(SCENARIO, neighbours={"n3/D": {"max": -30.0}})
    assert rule.check(trial, Guards(coupling_guard_ps=1.0)) == []


def test_set_a_endpoint_is_not_checked_again_as_a_neighbour():
    rule = start_rule({"a/D": {"max": 0.5, "min": 3.0}})
    trial = TrialValues(SCENARIO, endpoints={"a/D": {"max": 0.5}}, neighbours={"a/D": {"max": 0.5}})
    assert rule.check(trial, Guards(coupling_guard_ps=1.0)) == []


def test_clock_load_endpoint_takes_the_coupling_guard_only_beside_new_wiring():
    # s1/D and s2/D are in set A through a swapped register's clock net alone.
    # s1/D's fanin runs beside the new wiring, s2/D's does not, and f/D failed at the start.
    rule = start_rule({WORST_PIN: {"max": -50.0}, "s1/D": {"max": 40.0, "min": 0.4},
                       "s2/D": {"max": 40.0, "min": 0.4}, "f/D": {"max": -6.0, "min": 3.0}})
    sides = {"max": 40.0, "min": 0.4}
    trial = TrialValues(SCENARIO, endpoints={"s1/D": sides, "s2/D": sides, "f/D": {"max": -6.2, "min": 3.0}},
                        neighbours={"s1/D": sides, "f/D": {"max": -6.2, "min": 3.0}},
                        clock_only={"s1/D", "s2/D", "f/D"})
    failures = rule.check(trial, Guards(guard_band_ps=5.0, coupling_guard_ps=1.0))
    assert failure_keys(failures) == [("s1/D", "min", "met")]
    assert failures[0].value == pytest.approx(0.4 - 1.0)


def test_guards_are_taken_by_scenario():
    rule = start_rule({"a/D": {"max": 3.0}})
    rule.set_start("func/FF", {"a/D": {"max": 3.0}}, {})
    trials = [TrialValues(SCENARIO, endpoints={"a/D": {"max": 2.0}}, estimated={"a/D"}),
              TrialValues("func/FF", endpoints={"a/D": {"max": 2.0}}, estimated={"a/D"})]
    failures = rule.check_all(trials, {SCENARIO: Guards(guard_band_ps=2.5), "func/FF": Guards(guard_band_ps=1.5)})
    assert [(failure.scenario, failure.pin, failure.rule) for failure in failures] == [(SCENARIO, "a/D", "met")]


def test_rule_takes_its_own_tolerance():
    rule = start_rule(tolerance=0.0)
    assert failure_keys(rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -20.1}}))) == [
        (SIDE_PIN, "max", "worse")]
    assert rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -20.0}})) == []


def test_committed_values_are_unguarded():
    rule = start_rule({WORST_PIN: {"max": -10.0}, "a/D": {"max": -9.5}, "b/D": {"max": 2.0}})
    trial = TrialValues(SCENARIO, endpoints={"a/D": {"max": -9.0}}, estimated={"a/D"})
    assert rule.check(trial, Guards(guard_band_ps=0.9)) == []
    rule.commit(trial)
    assert rule.current_wns(SCENARIO) == pytest.approx(-10.0)
    # the committed -9.0 must not be taken as -9.9
    rule.commit(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -2.0}}))
    assert rule.current_wns(SCENARIO) == pytest.approx(-9.0)


# ------------------------------------------------------------------
# Electrical pins
# ------------------------------------------------------------------

ELECTRICAL = {"u_core/U88/Y": {"slew": -30.0, "capacitance": -0.5, "fanout": -2.0},
              "u_core/U90/Y": {"slew": 12.0, "capacitance": 1.5, "fanout": 2.0}}


def test_electrical_pin_within_limit_stays_within():
    rule = start_rule(electrical=ELECTRICAL)
    trial = TrialValues(SCENARIO, electrical={"u_core/U88/Y": {"slew": 0.1, "capacitance": -0.1,
                                                               "fanout": 1.0}})
    assert failure_keys(rule.check(trial)) == [("u_core/U88/Y", "fanout", "met"),
                                               ("u_core/U88/Y", "slew", "met")]


def test_electrical_pin_over_limit_gets_no_further_over():
    rule = start_rule(electrical=ELECTRICAL)
    trial = TrialValues(SCENARIO, electrical={"u_core/U90/Y": {"slew": 12.5, "capacitance": 1.6,
                                                               "fanout": 2.0}})
    assert failure_keys(rule.check(trial)) == [("u_core/U90/Y", "capacitance", "worse")]
    trial = TrialValues(SCENARIO, electrical={"u_core/U90/Y": {"slew": 12.6}})
    assert failure_keys(rule.check(trial)) == [("u_core/U90/Y", "slew", "worse")]


def test_pin_of_a_new_cell_counts_as_within_limit():
    rule = start_rule(electrical=ELECTRICAL)
    trial = TrialValues(SCENARIO, electrical={"eco_r1_14_0/Y": {"capacitance": 0.2, "slew": -5.0}})
    failures = rule.check(trial)
    assert failure_keys(failures) == [("eco_r1_14_0/Y", "capacitance", "met")]
    assert failures[0].start is None


def test_guards_on_estimated_electrical_pins():
    rule = start_rule(electrical=ELECTRICAL)
    values = {"u_core/U88/Y": {"slew": -4.0, "capacitance": -0.8}}
    guards = Guards(guard_band_ps=5.0, cap_guard_ff=1.0)
    estimated = TrialValues(SCENARIO, electrical=values, estimated_pins={"u_core/U88/Y"})
    failures = rule.check(estimated, guards)
    assert failure_keys(failures) == [("u_core/U88/Y", "capacitance", "met"), ("u_core/U88/Y", "slew", "met")]
    assert failures[0].value == pytest.approx(0.2)
    assert failures[1].value == pytest.approx(1.0)
    assert rule.check(TrialValues(SCENARIO, electrical=values), guards) == []


# ------------------------------------------------------------------
# Order, extraction and report form
# ------------------------------------------------------------------

def test_failures_are_sorted_with_wns_last():
    rule = start_rule({"b/D": {"max": -10.0, "min": 1.0}, "a/D": {"max": 1.0, "min": 1.0}})
    trial = TrialValues(SCENARIO, endpoints={"b/D": {"max": -11.0, "min": 1.0},
                                             "a/D": {"max": -1.0, "min": -1.0}})
    assert [(failure.pin, failure.check) for failure in rule.check(trial)] == [
        ("a/D", "max"), ("a/D", "min"), ("b/D", "max"), ("", "wns")]


def test_extracted_block_is_checked_without_guards():
    start = {WORST_PIN: {"max": -50.0, "min": 12.0}, SIDE_PIN: {"max": -20.0, "min": 8.0},
             MET_PIN: {"max": 3.0, "min": 4.0}}
    rule = start_rule(start, ELECTRICAL)
    extracted = {WORST_PIN: {"max": -48.0, "min": 11.0}, SIDE_PIN: {"max": -20.3, "min": 0.5},
                 MET_PIN: {"max": 0.2, "min": 4.0}}
    electrical = {"u_core/U88/Y": {"slew": -1.0, "capacitance": -0.1, "fanout": -1.0},
                  "u_core/U90/Y": {"slew": 0.0, "capacitance": 0.0, "fanout": 0.0}}
    assert rule.check(TrialValues(SCENARIO, endpoints=extracted, electrical=electrical)) == []
    extracted[MET_PIN]["max"] = -0.2
    assert failure_keys(rule.check(TrialValues(SCENARIO, endpoints=extracted,
                                               electrical=electrical))) == [(MET_PIN, "max", "met")]


def test_failure_json():
    failure = Failure(SCENARIO, MET_PIN, "max", 3.0, -0.5, "met")
    assert failure.to_json() == {"scenario": SCENARIO, "pin": MET_PIN, "check": "max", "start": 3.0,
                                 "value": -0.5, "rule": "met"}


# ------------------------------------------------------------------
# Repairing forward from a database that is not good
# ------------------------------------------------------------------

def forward_rule(database, electrical=None, scenarios=(SCENARIO,)):
    """A rule whose committed state is a database not good, relaxed by its comparison with the start."""
    rule = start_rule(electrical=electrical)
    for scenario in scenarios[1:]:
        rule.set_start(scenario, {SIDE_PIN: {"max": -20.0, "min": 8.0}}, {})
    values = TrialValues(SCENARIO, endpoints=database, electrical=electrical or {})
    rule.commit(values)
    failures = rule.check(values)
    rule.relax(failures)
    return rule, failures


def test_side_left_worse_is_judged_against_the_database():
    rule, failures = forward_rule({SIDE_PIN: {"max": -25.0}})
    assert failure_keys(failures) == [(SIDE_PIN, "max", "worse")]
    assert rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -24.0}})) == []
    assert rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -25.4}})) == []
    failures = rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -25.6}}))
    assert failure_keys(failures) == [(SIDE_PIN, "max", "worse")]
    assert failures[0].start == -25.0


def test_side_that_met_at_the_start_is_judged_against_the_database():
    rule, failures = forward_rule({MET_PIN: {"max": -5.0}})
    assert failure_keys(failures) == [(MET_PIN, "max", "met")]
    assert rule.check(TrialValues(SCENARIO, endpoints={MET_PIN: {"max": -4.0}})) == []
    assert rule.check(TrialValues(SCENARIO, endpoints={MET_PIN: {"max": 1.0}})) == []
    failures = rule.check(TrialValues(SCENARIO, endpoints={MET_PIN: {"max": -5.6}}))
    assert failure_keys(failures) == [(MET_PIN, "max", "worse")]
    assert failures[0].start == -5.0


def test_sides_the_database_left_alone_keep_their_start():
    rule, _ = forward_rule({SIDE_PIN: {"max": -25.0}}, scenarios=(SCENARIO, "func/FF"))
    assert failure_keys(rule.check(TrialValues(SCENARIO, endpoints={SIDE_PIN: {"min": -0.1}}))) == [
        (SIDE_PIN, "min", "met")]
    assert failure_keys(rule.check(TrialValues(SCENARIO, endpoints={HOLD_PIN: {"min": -20.6}}))) == [
        (HOLD_PIN, "min", "worse")]
    assert failure_keys(rule.check(TrialValues("func/FF", endpoints={SIDE_PIN: {"max": -24.0}}))) == [
        (SIDE_PIN, "max", "worse"), ("", "wns", "wns")]
    assert rule.start_value(SCENARIO, SIDE_PIN, "max") == -20.0
    assert rule.start_wns(SCENARIO) == -50.0


def test_wns_is_judged_against_a_worse_database():
    rule, failures = forward_rule({WORST_PIN: {"max": -55.0}})
    assert failure_keys(failures) == [(WORST_PIN, "max", "worse"), ("", "wns", "wns")]
    assert rule.check(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -55.0}})) == []
    failures = rule.check(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -55.3}}))
    assert failure_keys(failures) == [("", "wns", "wns")]
    assert failures[0].start == -55.0


def test_wns_is_judged_against_the_start_where_the_database_is_better():
    # The database improved the worst endpoint to -30 ps, so the lower of the two is the start's.
    rule, failures = forward_rule({WORST_PIN: {"max": -30.0}, SIDE_PIN: {"max": -25.0}})
    assert failure_keys(failures) == [(SIDE_PIN, "max", "worse")]
    assert rule.check(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -50.0}})) == []
    failures = rule.check(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -50.1}}))
    assert failure_keys(failures) == [("", "wns", "wns")]
    assert failures[0].start == -50.0


def test_electrical_pins_are_never_relaxed():
    electrical = {"u_core/U88/Y": {"slew": 0.2}, "u_core/U90/Y": {"capacitance": 1.8}}
    rule = start_rule(electrical=ELECTRICAL)
    values = TrialValues(SCENARIO, endpoints={SIDE_PIN: {"max": -25.0}}, electrical=electrical)
    rule.commit(values)
    failures = rule.check(values)
    assert failure_keys(failures) == [("u_core/U88/Y", "slew", "met"), ("u_core/U90/Y", "capacitance", "worse"),
                                      (SIDE_PIN, "max", "worse")]
    rule.relax(failures)
    failures = rule.check(TrialValues(SCENARIO, electrical=electrical))
    assert failure_keys(failures) == [("u_core/U88/Y", "slew", "met"), ("u_core/U90/Y", "capacitance", "worse")]
    assert failures[1].start == 1.5


def test_output_of_the_round_is_compared_with_the_start():
    rule, _ = forward_rule({WORST_PIN: {"max": -55.0}, SIDE_PIN: {"max": -25.0}})
    assert rule.check(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -55.0},
                                                       SIDE_PIN: {"max": -24.0}})) == []
    rule.clear_relaxed()
    failures = rule.check(TrialValues(SCENARIO, endpoints={WORST_PIN: {"max": -55.0},
                                                           SIDE_PIN: {"max": -24.0}}))
    assert failure_keys(failures) == [(SIDE_PIN, "max", "worse"), (WORST_PIN, "max", "worse"),
                                      ("", "wns", "wns")]
    assert [failure.start for failure in failures] == [-20.0, -50.0, -50.0]


# ------------------------------------------------------------------
# Batch split
# ------------------------------------------------------------------

class Recorder:
    """Trial and commit callbacks where the listed items fail."""

    def __init__(self, offenders):
        self.offenders = set(offenders)
        self.trials = []
        self.commits = []

    def trial(self, subset):
        self.trials.append(list(subset))
        return [f"fails {item}" for item in subset if item in self.offenders]

    def commit(self, group):
        self.commits.append(list(group))


def test_batch_split_finds_the_one_offender():
    recorder = Recorder({5})
    result = split_batch(list(range(8)), recorder.trial, recorder.commit)
    assert result.accepted == [0, 1, 2, 3, 4, 6, 7]
    assert [item for item, _ in result.rejected] == [5]
    assert result.rejected[0][1] == ["fails 5"]
    assert recorder.trials == [[0, 1, 2, 3, 4, 5, 6, 7], [0, 1, 2, 3], [4, 5, 6, 7], [4, 5], [4], [5], [6, 7]]
    assert result.trials == 7
    assert recorder.commits == [[0, 1, 2, 3], [4], [6, 7]]


def test_batch_split_finds_two_offenders():
    recorder = Recorder({1, 6})
    result = split_batch(list(range(8)), recorder.trial, recorder.commit)
    assert result.accepted == [0, 2, 3, 4, 5, 7]
    assert [item for item, _ in result.rejected] == [1, 6]
    assert sorted(sum(recorder.commits, [])) == [0, 2, 3, 4, 5, 7]


def test_batch_split_of_an_odd_batch():
    recorder = Recorder({4})
    result = split_batch(["c1", "c2", "c3", "c4", "c5"], lambda subset: recorder.trial(
        [int(item[1:]) - 1 for item in subset]))
    assert result.accepted == ["c1", "c2", "c3", "c4"]
    assert [item for item, _ in result.rejected] == ["c5"]
    assert recorder.trials == [[0, 1, 2, 3, 4], [0, 1, 2], [3, 4], [3], [4]]


def test_clean_batch_takes_one_trial():
    recorder = Recorder(set())
    result = split_batch(list(range(32)), recorder.trial, recorder.commit)
    assert result.trials == 1
    assert result.accepted == list(range(32))
    assert result.rejected == []
    assert recorder.commits == [list(range(32))]


def test_empty_batch_makes_no_trial():
    recorder = Recorder(set())
    result = split_batch([], recorder.trial, recorder.commit)
    assert (result.accepted, result.rejected, result.trials) == ([], [], 0)
    assert recorder.trials == []


class PairWorld:
    """Members a and b each take 2 ps from a hold check with 3 ps of slack: either alone passes."""

    def __init__(self):
        self.committed = []
        self.trials = []

    def trial(self, subset):
        held = set(self.committed) | set(subset)
        slack = 3.0 - 2.0 * len(held & {"a", "b"})
        self.trials.append((held, slack >= 0.0))
        return [] if slack >= 0.0 else [Failure("func/FF", "u_core/r9/D", "min", 3.0, slack, "met")]

    def commit(self, group):
        self.committed += list(group)


ORDERS = [list(order) for size in (2, 3, 4) for order in itertools.permutations("abxy"[:size])]


@pytest.mark.parametrize("order", ORDERS, ids=["".join(order) for order in ORDERS])
def test_batch_split_never_keeps_a_pair_that_fails_only_together(order):
    world = PairWorld()
    result = split_batch(order, world.trial, world.commit)
    first, second = [item for item in order if item in ("a", "b")]
    assert first in result.accepted
    assert [item for item, _ in result.rejected] == [second]
    assert sorted(result.accepted) == sorted(item for item in order if item != second)

    # The members kept are the union that the last passing trial timed
    assert sorted(world.committed) == sorted(result.accepted)
    assert [held for held, passed in world.trials if passed][-1] == set(result.accepted)


class RuleBatch:
    """Candidates as slack losses on endpoints, tried under one AcceptanceRule."""

    def __init__(self, rule, committed):
        self.rule = rule
        self.committed = dict(committed)

    def values(self, subset):
        values = dict(self.committed)
        for losses in subset:
            for pin, loss in losses.items():
                values[pin] = values[pin] - loss
        return TrialValues(SCENARIO, endpoints={pin: {"max": values[pin]}
                                                for losses in subset for pin in losses})

    def trial(self, subset):
        return self.rule.check(self.values(subset))

    def commit(self, group):
        values = self.values(group)
        self.rule.commit(values)
        self.committed.update({pin: sides["max"] for pin, sides in values.endpoints.items()})


def test_batch_of_small_losses_on_one_endpoint():
    rule = start_rule()
    batch = RuleBatch(rule, {SIDE_PIN: -20.0})
    candidates = [{SIDE_PIN: 0.4} for _ in range(10)]
    result = split_batch(candidates, batch.trial, batch.commit)
    assert len(result.accepted) == 1
    assert len(result.rejected) == 9
    assert batch.committed[SIDE_PIN] >= -20.0 - TOLERANCE


def test_batch_split_under_the_rule_finds_the_breaking_candidate():
    start = {WORST_PIN: {"max": -50.0}, MET_PIN: {"max": 3.0}}
    pins = [f"u_core/r{index}/D" for index in range(10)]
    start.update({pin: {"max": -20.0} for pin in pins})
    rule = start_rule(start)
    batch = RuleBatch(rule, {pin: sides["max"] for pin, sides in start.items()})
    candidates = [{pin: 0.4} for pin in pins]
    candidates.insert(6, {MET_PIN: 3.5})
    result = split_batch(candidates, batch.trial, batch.commit)
    assert len(result.accepted) == 10
    assert [item for item, _ in result.rejected] == [{MET_PIN: 3.5}]
    assert failure_keys(result.rejected[0][1]) == [(MET_PIN, "max", "met")]
