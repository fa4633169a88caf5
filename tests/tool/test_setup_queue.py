# ------------------------------------------------------------------
# test_setup_queue.py  Setup queue ranking, batches, draws and ledger
# ------------------------------------------------------------------

import json

import pytest

SWAP_L = {"u1": "NAND2x1_ASAP7_75t_L", "u2": "INVx1_ASAP7_75t_L", "u3": "BUFx2_ASAP7_75t_L"}
SWAP_SL = {"u1": "NAND2x1_ASAP7_75t_SL", "u2": "INVx1_ASAP7_75t_SL"}
SPEED = {"R": 1.0, "L": 0.8, "SL": 0.65}


# ------------------------------------------------------------------
# World and log helpers
# ------------------------------------------------------------------

def _queue_world(setup):
    """Setup alone: no hold violation, a cone for u3, and larger drives that save nothing."""
    world = setup.world
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["cones"]["u3"] = ["r3/D"]
    world["trial_log"] = str(setup.folder / "trials.jsonl")

    # Equal delays make every resize a candidate without saving, so only Vt swaps are queued.
    for flavour, speed in SPEED.items():
        for master in (f"INVx2_ASAP7_75t_{flavour}", f"NAND2x2_ASAP7_75t_{flavour}"):
            world["delay"][master] = {"SS": 20.0 * speed, "FF": 8.0 * speed}
        bufx2 = world["delay"].get(f"BUFx2_ASAP7_75t_{flavour}", {"SS": 16.0 * speed, "FF": 6.4 * speed})
        world["delay"][f"BUFx4_ASAP7_75t_{flavour}"] = dict(bufx2)


def _single_round(setup, batch=None):
    setup.extra += "\n[rounds]\nwiring = 1\nwire_free = false\n"
    if batch is not None:
        setup.extra += f"batch = {batch}\n"


def _one_at_a_time(setup):
    setup.extra += "\n[rounds]\nbatch = 1\n"


def _no_saving(setup, base):
    """Every flavour of a master as fast as RVT, so its cells give no candidate."""
    for flavour in SPEED:
        setup.world["delay"][f"{base}_ASAP7_75t_{flavour}"] = {"SS": 20.0, "FF": 8.0}


def _spread_world(setup):
    """r2/D's path gains a buffer u4 behind u2, and u2 saves nothing.

    The candidates left on r2/D, u1 and u4, then share no instance or net, whether or not
    a swap counts its input net among its nets.
    """
    _queue_world(setup)
    world = setup.world
    world["instances"].insert(3, {"name": "u4", "master": "BUFx2_ASAP7_75t_R", "x": 3.78, "y": 0.0,
                                  "pins": {"A": "n2", "Y": "n4"}})
    next(item for item in world["instances"] if item["name"] == "r2")["pins"]["D"] = "n4"
    world["paths"]["r2/D"] = {"max": ["r1", "u1", "u2", "u4"], "min": ["r1", "u1", "u2", "u4"]}
    world["cones"]["u4"] = ["r2/D"]
    _no_saving(setup, "INVx1")
    del world["swap_effects"]["u2"]
    world["swap_effects"]["u1"] = {}


def _add_flop(setup, name, x):
    world = setup.world
    world["instances"].append({"name": name, "master": "DFFHQNx1_ASAP7_75t_R", "x": x, "y": 0.0,
                               "pins": {"D": "n_in", "CLK": "clk", "QN": f"q_{name}"}})
    world["clock"]["pins"].append(f"{name}/CLK")
    world["clock"]["instances"].append(name)
    world["clock"]["clocks"][f"{name}/CLK"] = ["clk"]
    world["endpoints"][f"{name}/D"] = {"func/SS": {"max": 60.0, "min": 20.0},
                                       "func/FF": {"max": 90.0, "min": 5.0}}


def _effect(setup, instance, master, pin, delta, scenario="func/SS", side="max"):
    entry = setup.world["swap_effects"].setdefault(instance, {}).setdefault(master, {})
    entry.setdefault(scenario, {}).setdefault(pin, {})[side] = delta


def _trials(setup, scenario="func/SS"):
    """Each trial of one scenario worker as (set of (instance, master), closed by commit)."""
    path = setup.folder / "trials.jsonl"
    entries = [json.loads(line) for line in path.read_text().splitlines()] if path.exists() else []
    entries = [entry for entry in entries if entry["scenario"] == scenario]
    found = []
    for entry in entries:
        if entry["cmd"] == "trial":
            edits = frozenset((edit["instance"], edit["master"]) for edit in entry["edits"])
            found.append([edits, None])
        elif found and found[-1][1] is None:
            found[-1][1] = entry["cmd"] == "commit"
    return [(edits, committed) for edits, committed in found]


def _swaps(report, status="kept", kinds=("vt_swap",)):
    return [(change["edits"][0]["instance"], change["edits"][0]["master"], change["round"])
            for change in report["changes"] if change["kind"] in kinds and change["status"] == status]


def _kept(report):
    return {swap[:2] for swap in _swaps(report, kinds=("vt_swap", "resize"))}


def _violation(report, pin, kind="setup", scenario="func/SS"):
    return next(violation for violation in report["violations"]
                if violation["pin"] == pin and violation["kind"] == kind and violation["scenario"] == scenario)


# ------------------------------------------------------------------
# Ranking and gain
# ------------------------------------------------------------------

def test_gain_is_capped_at_the_endpoint_slack(setup):
    # Uncapped, u2 saves 4 ps for 280 pW and leads. Capped at r2/D's 0.5 ps it falls behind u3,
    # which saves 2.2 ps of r3/D's 10 ps for 350 pW.
    _queue_world(setup)
    _single_round(setup)
    setup.extra += "batch = 1\n"
    setup.world["endpoints"]["r2/D"]["func/SS"]["max"] = -0.5
    setup.world["endpoints"]["r3/D"]["func/SS"]["max"] = -10.0
    _effect(setup, "u3", SWAP_L["u3"], "r3/D", 12.0)
    setup.coordinator().run()

    trials = _trials(setup)
    assert trials, "no setup trial was made"
    assert trials[0][0] == {("u3", SWAP_L["u3"])}


def test_candidate_without_saving_is_never_tried(setup):
    # INVx1 is as fast in LVT as in RVT here, so the swap of u2 is dropped though its trial would help.
    _queue_world(setup)
    setup.world["delay"]["INVx1_ASAP7_75t_R"] = {"SS": 20.0, "FF": 8.0}
    setup.world["delay"]["INVx1_ASAP7_75t_L"] = {"SS": 20.0, "FF": 8.0}
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 25.0)
    setup.coordinator().run()
    report = setup.report()

    assert not any(("u2", SWAP_L["u2"]) in edits for edits, _ in _trials(setup))
    assert ("u1", SWAP_L["u1"], 1) in _swaps(report)
    assert _violation(report, "r2/D")["status"] == "fixed"


def test_fixed_endpoint_drops_the_candidates_left(setup):
    # u2 alone clears r2/D, so u1, queued behind it on the same endpoint, must drop out untried.
    # Batches of one keep u1 out of u2's batch.
    _queue_world(setup)
    _one_at_a_time(setup)
    _effect(setup, "u2", SWAP_L["u2"], "r2/D", 25.0)
    setup.coordinator().run()
    report = setup.report()

    assert [swap[:2] for swap in _swaps(report)] == [("u2", SWAP_L["u2"])]
    assert not any(instance == "u1" for edits, _ in _trials(setup) for instance, _ in edits)


# ------------------------------------------------------------------
# Batches
# ------------------------------------------------------------------

def test_disjoint_candidates_share_one_batch(setup):
    _queue_world(setup)
    setup.world["endpoints"]["r3/D"]["func/SS"]["max"] = -10.0
    _effect(setup, "u3", SWAP_L["u3"], "r3/D", 12.0)
    setup.coordinator().run()
    report = setup.report()

    kept = {swap[:2] for swap in _swaps(report)}
    assert {("u2", SWAP_L["u2"]), ("u3", SWAP_L["u3"])} <= kept
    assert _violation(report, "r2/D")["status"] == "fixed"
    assert _violation(report, "r3/D")["status"] == "fixed"
    both = {("u2", SWAP_L["u2"]), ("u3", SWAP_L["u3"])}
    assert any(both <= edits and committed for edits, committed in _trials(setup))


def test_candidates_of_one_endpoint_share_a_batch(setup):
    # r2/D needs 20 ps and u1 is estimated at 4 ps, so u4 (2.2 ps) joins u1's batch.
    _spread_world(setup)
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 12.0)
    _effect(setup, "u4", "BUFx2_ASAP7_75t_L", "r2/D", 10.0)
    setup.coordinator().run()
    report = setup.report()

    both = {("u1", SWAP_L["u1"]), ("u4", "BUFx2_ASAP7_75t_L")}
    assert _trials(setup)[0] == (both, True)
    assert {swap[:2] for swap in _swaps(report)} == both
    assert _violation(report, "r2/D")["status"] == "fixed"


def test_batch_gain_is_summed_over_its_members(setup):
    # u2's swap changes no slack, but its batch with u3 recovers 10 ps at r3/D, well over
    # 0.1 ps a member, so the batch is committed whole and u2 is kept with it.
    _queue_world(setup)
    del setup.world["swap_effects"]["u2"]
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 25.0)
    setup.world["endpoints"]["r3/D"]["func/SS"]["max"] = -10.0
    _effect(setup, "u3", SWAP_L["u3"], "r3/D", 12.0)
    setup.coordinator().run()
    report = setup.report()

    kept = {swap[:2] for swap in _swaps(report)}
    assert {("u1", SWAP_L["u1"]), ("u2", SWAP_L["u2"]), ("u3", SWAP_L["u3"])} <= kept
    assert _violation(report, "r2/D")["status"] == "fixed"
    assert _violation(report, "r3/D")["status"] == "fixed"
    trials = _trials(setup)
    assert trials[0][1] is True
    assert {("u2", SWAP_L["u2"]), ("u3", SWAP_L["u3"])} <= trials[0][0]
    assert f"u2 {SWAP_L['u2']}" in (setup.folder / "out" / "changes.tcl").read_text()


@pytest.mark.parametrize("recovered,kept", [(0.05, False), (0.2, True)])
def test_measured_gain_threshold(setup, recovered, kept):
    # Alone in its batch, u2 must recover 0.1 ps itself.
    _queue_world(setup)
    _single_round(setup, batch=1)
    _effect(setup, "u2", SWAP_L["u2"], "r2/D", recovered)
    setup.world["swap_effects"]["u2"][SWAP_L["u2"]].pop("func/FF")
    setup.coordinator().run()
    report = setup.report()

    assert (("u2", SWAP_L["u2"]) in {swap[:2] for swap in _swaps(report)}) is kept


def _breaking_world(setup, loss):
    """u3 recovers r3/D, which fails by 10 ps, and moves r1/D by loss."""
    _queue_world(setup)
    _single_round(setup)
    setup.world["endpoints"]["r3/D"]["func/SS"]["max"] = -10.0
    setup.world["cones"]["u3"] = ["r3/D", "r1/D"]
    _effect(setup, "u3", SWAP_L["u3"], "r3/D", 12.0)
    _effect(setup, "u3", SWAP_L["u3"], "r1/D", loss)


def test_candidate_that_breaks_another_endpoint_is_rejected(setup):
    # u3 recovers r3/D but takes r1/D, which met at the start, to -10 ps.
    _breaking_world(setup, -70.0)
    setup.coordinator().run()
    report = setup.report()

    kept = {swap[:2] for swap in _swaps(report)}
    assert ("u3", SWAP_L["u3"]) not in kept
    assert {("u1", SWAP_L["u1"]), ("u2", SWAP_L["u2"])} <= kept
    assert _violation(report, "r2/D")["status"] == "fixed"

    # Rest of its batch committed without it
    trials = _trials(setup)
    assert not any(("u3", SWAP_L["u3"]) in edits and committed for edits, committed in trials)
    assert any(("u2", SWAP_L["u2"]) in edits and committed for edits, committed in trials)
    assert [edits for edits, _ in trials].count(frozenset({("u3", SWAP_L["u3"])})) == 1

    left = _violation(report, "r3/D")
    assert left["status"] == "left"
    assert left["reason"]["code"] == "would_worsen"
    assert "r1/D" in json.dumps(left["reason"]["figures"])
    assert not any(violation["pin"] == "r1/D" for violation in report["violations"])


# ------------------------------------------------------------------
# Batches sharing an endpoint
# ------------------------------------------------------------------

def test_swaps_on_one_net_never_share_a_batch(setup):
    # u1 drives n1 and u2 loads it. A swap of u2 changes the load on n1 and so the delay of u1's
    # stage, which its trial must time, so n1 is among the nets of both candidates even though
    # neither needs new wiring. They target the same endpoint and still go in separate batches.
    _queue_world(setup)
    setup.coordinator().run()
    report = setup.report()

    assert {swap[:2] for swap in _swaps(report)} == {("u1", SWAP_L["u1"]), ("u2", SWAP_L["u2"])}
    assert _violation(report, "r2/D")["status"] == "fixed"
    for edits, _ in _trials(setup):
        assert not {instance for instance, _ in edits} >= {"u1", "u2"}


@pytest.mark.parametrize("slack,together", [(-4.5, False), (-6.0, True)])
def test_member_the_estimate_finds_redundant_does_not_join(setup, slack, together):
    # u1 is estimated at 4 ps. At -4.5 ps, 0.5 ps is left for u4, under half its 2.2 ps;
    # at -6 ps, 2 ps is left, over half.
    _spread_world(setup)
    _single_round(setup)
    setup.world["endpoints"]["r2/D"]["func/SS"]["max"] = slack
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 1.0)
    _effect(setup, "u4", "BUFx2_ASAP7_75t_L", "r2/D", 5.0)
    setup.coordinator().run()
    report = setup.report()

    trials = _trials(setup)
    u1, u4 = ("u1", SWAP_L["u1"]), ("u4", "BUFx2_ASAP7_75t_L")
    if together:
        assert trials[0] == ({u1, u4}, True)
    else:
        assert trials[0] == ({u1}, True)
        assert ({u4}, True) in trials[1:]
        assert not any({u1, u4} <= edits for edits, _ in trials)
    assert {u1, u4} <= {swap[:2] for swap in _swaps(report)}
    assert _violation(report, "r2/D")["status"] == "fixed"


@pytest.mark.parametrize("second,together", [(0.08, False), (0.15, True)])
def test_batch_that_recovers_too_little_is_split(setup, second, together):
    # u1 recovers 0.08 ps. With u4 at 0.08 ps the batch's 0.16 ps is under 0.1 ps a member,
    # and split, each alone is under 0.1 ps. With u4 at 0.15 ps the batch's 0.23 ps passes whole.
    _spread_world(setup)
    _single_round(setup)
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 0.08)
    _effect(setup, "u4", "BUFx2_ASAP7_75t_L", "r2/D", second)
    setup.coordinator().run()
    report = setup.report()

    trials = _trials(setup)
    u1, u4 = ("u1", SWAP_L["u1"]), ("u4", "BUFx2_ASAP7_75t_L")
    assert trials[0] == ({u1, u4}, together)
    kept = {swap[:2] for swap in _swaps(report)}
    if together:
        assert {u1, u4} <= kept
    else:
        assert not kept & {u1, u4}
        assert ({u1}, False) in trials[1:] and ({u4}, False) in trials[1:]


@pytest.mark.parametrize("second,together", [(0.45, False), (0.35, True)])
def test_batch_that_loses_too_much_is_split(setup, second, together):
    # r3/D, r1/D and r4/D fail by 10 ps with no candidate of their own. u1 costs r3/D and r1/D
    # 0.3 ps each and u4 costs r4/D 0.45 ps: 1.05 ps for two members is over 0.5 ps a member,
    # though each endpoint stays within the run tolerance. Split, u1 alone loses 0.6 ps and is
    # rejected, and u4 is kept. With u4 at 0.35 ps the batch's 0.95 ps passes whole.
    _spread_world(setup)
    _single_round(setup)
    _add_flop(setup, "r4", 1.08)
    world = setup.world
    del world["paths"]["r3/D"]
    for pin in ("r3/D", "r1/D", "r4/D"):
        world["endpoints"][pin]["func/SS"]["max"] = -10.0
    world["cones"]["u1"] = ["r2/D", "r3/D", "r1/D"]
    world["cones"]["u4"] = ["r2/D", "r4/D"]
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 5.0)
    _effect(setup, "u1", SWAP_L["u1"], "r3/D", -0.3)
    _effect(setup, "u1", SWAP_L["u1"], "r1/D", -0.3)
    _effect(setup, "u4", "BUFx2_ASAP7_75t_L", "r2/D", 5.0)
    _effect(setup, "u4", "BUFx2_ASAP7_75t_L", "r4/D", -second)
    setup.coordinator().run()
    report = setup.report()

    trials = _trials(setup)
    u1, u4 = ("u1", SWAP_L["u1"]), ("u4", "BUFx2_ASAP7_75t_L")
    assert trials[0] == ({u1, u4}, together)
    kept = {swap[:2] for swap in _swaps(report)}
    if together:
        assert {u1, u4} <= kept
    else:
        assert u1 not in kept and u4 in kept
        assert ({u1}, False) in trials[1:]


@pytest.mark.parametrize("order", ["u2_first", "u3_first", "u2_alone", "u3_alone"])
def test_swaps_that_break_hold_only_together_are_never_both_kept(setup, order):
    # r1/D has 3 ps of hold at FF, and the LVT swaps of u2 and u3 each take 2 ps of it while
    # clearing their own endpoints. Either passes alone, the pair leaves r1/D at -1 ps. r1/D's
    # 5 ps of setup at SS leaves no room for a hold delay there. At r2/D = -1 ps u3 ranks first.
    _queue_world(setup)
    _no_saving(setup, "NAND2x1")
    world = setup.world
    world["endpoints"]["r1/D"]["func/FF"]["min"] = 3.0
    world["endpoints"]["r1/D"]["func/SS"]["max"] = 5.0
    world["endpoints"]["r2/D"]["func/SS"]["max"] = -1.0 if order == "u3_first" else -10.0
    world["endpoints"]["r3/D"]["func/SS"]["max"] = -10.0
    world["cones"]["u2"] = ["r2/D", "r1/D"]
    world["cones"]["u3"] = ["r3/D", "r1/D"]
    world["swap_effects"] = {}
    for instance, endpoint in (("u2", "r2/D"), ("u3", "r3/D")):
        _effect(setup, instance, SWAP_L[instance], endpoint, 12.0)
        _effect(setup, instance, SWAP_L[instance], "r1/D", -2.0, scenario="func/FF", side="min")
    if order == "u3_alone":
        _no_saving(setup, "INVx1")
    if order == "u2_alone":
        world["delay"]["BUFx2_ASAP7_75t_L"] = dict(world["delay"]["BUFx2_ASAP7_75t_R"])
    setup.coordinator().run()
    report = setup.report()

    first = "u3" if order.startswith("u3") else "u2"
    assert _kept(report) == {(first, SWAP_L[first])}
    summary = {entry["scenario"]: entry for entry in report["summary"]}
    assert summary["func/FF"]["end"]["hold"] == 0
    assert not any(violation["pin"] == "r1/D" for violation in report["violations"])
    if order.endswith("first"):
        second = "u2" if first == "u3" else "u3"
        trials = _trials(setup)
        assert ({(first, SWAP_L[first])}, True) in trials
        assert not any((second, SWAP_L[second]) in edits and committed for edits, committed in trials)


def test_candidate_on_an_edited_cell_is_dropped_as_stale(setup):
    # u1 has a Vt swap and a resize in one draw. Once either is accepted the other was computed
    # for a master u1 no longer has, so it is never tried. Its edit cannot come back in a later
    # draw either: from NAND2x1_L a resize keeps LVT, and from NAND2x2_R a swap keeps the size.
    _queue_world(setup)
    _single_round(setup)
    _no_saving(setup, "INVx1")
    del setup.world["swap_effects"]["u2"]
    setup.world["swap_effects"]["u1"] = {}
    setup.world["delay"]["NAND2x2_ASAP7_75t_R"] = {"SS": 16.0, "FF": 6.4}
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 5.0)
    _effect(setup, "u1", "NAND2x2_ASAP7_75t_R", "r2/D", 5.0)
    setup.coordinator().run()
    report = setup.report()

    trials = _trials(setup)
    pair = {("u1", SWAP_L["u1"]), ("u1", "NAND2x2_ASAP7_75t_R")}
    first = next(index for index, (edits, committed) in enumerate(trials) if committed and edits & pair)
    accepted = trials[first][0] & pair
    stale = pair - accepted
    assert not any(edits & stale for edits, _ in trials[first + 1:])
    assert stale.isdisjoint(_kept(report))
    assert accepted <= _kept(report)


# ------------------------------------------------------------------
# Draws within a round
# ------------------------------------------------------------------

def _two_draw_world(setup):
    # u1 to LVT leaves r2/D at -8 ps, and only SLVT clears it. u2 recovers nothing. The SLVT swap
    # costs 5740 pW, so the leakage allowance is raised to 20% to let it in. Batches of one
    # keep u2 from being kept with u1's gain, whose SLVT step it would then price out.
    _queue_world(setup)
    _single_round(setup, batch=1)
    setup.extra += "\n[budget]\nleakage_pct = 20.0\n"
    del setup.world["swap_effects"]["u2"]
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 12.0)
    _effect(setup, "u1", SWAP_SL["u1"], "r2/D", 25.0)


def test_cell_goes_a_flavour_further_in_a_later_draw(setup):
    _two_draw_world(setup)
    setup.coordinator().run()
    report = setup.report()

    assert [swap for swap in _swaps(report) if swap[0] == "u1"] == [("u1", SWAP_L["u1"], 1),
                                                                   ("u1", SWAP_SL["u1"], 1)]
    assert _violation(report, "r2/D")["status"] == "fixed"
    text = (setup.folder / "out" / "changes.tcl").read_text()
    assert text.index(f"u1 {SWAP_L['u1']}") < text.index(f"u1 {SWAP_SL['u1']}")


def test_rejected_candidate_is_not_tried_again_in_its_round(setup):
    _two_draw_world(setup)
    setup.coordinator().run()

    trials = _trials(setup)
    alone = [index for index, (edits, committed) in enumerate(trials)
             if edits == {("u2", SWAP_L["u2"])} and not committed]
    assert alone, "the swap of u2 was never tried alone"
    later = trials[alone[0] + 1:]
    assert not any(("u2", SWAP_L["u2"]) in edits for edits, _ in later)
    assert any(("u1", SWAP_SL["u1"]) in edits for edits, _ in later)


CHAIN = ["R", "L", "SL", "X1", "X2", "X3", "X4"]
CHAIN_SS = [20.0, 16.0, 13.0, 11.0, 9.0, 7.0, 5.0]


def _chain_world(setup, gains):
    """u2 can step through six flavours, one a draw, and nothing else on r2/D saves.

    Four flavours X1 to X4 are added behind SLVT with equal pin shapes, and gains[k] is what
    r2/D recovers in all once u2 has taken step k + 1.
    """
    _queue_world(setup)
    _single_round(setup)
    endings = ", ".join(f'"_ASAP7_75t_{flavour}"' for flavour in CHAIN)
    setup.extra += f"\n[cells]\nvt_order = [{endings}]\n\n[budget]\nleakage_pct = 20.0\n"
    world = setup.world
    _no_saving(setup, "NAND2x1")
    for index, flavour in enumerate(CHAIN):
        name = f"INVx1_ASAP7_75t_{flavour}"
        if name not in world["masters"]:
            world["masters"][name] = dict(world["masters"]["INVx1_ASAP7_75t_SL"],
                                          leakage=3600.0 + 100.0 * index)
        world["delay"][name] = {"SS": CHAIN_SS[index], "FF": CHAIN_SS[index] * 0.4}
    world["swap_effects"]["u2"] = {}
    for flavour, gain in zip(CHAIN[1:], gains):
        _effect(setup, "u2", f"INVx1_ASAP7_75t_{flavour}", "r2/D", gain)


def _steps(setup, report):
    return [master.rsplit("_", 1)[-1] for instance, master, _ in _swaps(report) if instance == "u2"]


def test_draws_go_on_past_four_while_they_accept(setup):
    _chain_world(setup, [3.0, 6.0, 9.0, 12.0, 15.0, 18.0])
    setup.coordinator().run()
    report = setup.report()

    assert _steps(setup, report) == CHAIN[1:]
    assert all(round_number == 1 for _, _, round_number in _swaps(report))
    assert _violation(report, "r2/D")["now"] == pytest.approx(-2.0)


def test_draws_stop_when_one_accepts_nothing(setup):
    # X2 recovers nothing over X1, so the fourth draw accepts nothing and the round's setup
    # repair ends there.
    _chain_world(setup, [3.0, 6.0, 9.0, 9.0, 15.0, 18.0])
    setup.coordinator().run()
    report = setup.report()

    assert _steps(setup, report) == ["L", "SL", "X1"]
    tried = [edits for edits, _ in _trials(setup)]
    assert tried.count(frozenset({("u2", "INVx1_ASAP7_75t_X2")})) == 1
    assert not any(instance == "u2" and master.endswith("_X3") for edits in tried for instance, master in edits)
    assert _violation(report, "r2/D")["status"] == "left"


def test_draws_stop_when_the_repair_time_is_out(setup):
    # Each trial takes 0.4 s against 1 s of repair time, so the six draws cannot all run.
    _chain_world(setup, [3.0, 6.0, 9.0, 12.0, 15.0, 18.0])
    setup.extra += "\n[limits]\nrepair_s = 1\n"
    setup.world["trial_seconds"] = 0.4
    setup.coordinator().run()
    report = setup.report()

    steps = _steps(setup, report)
    assert len(steps) < len(CHAIN) - 1
    assert steps == CHAIN[1:len(steps) + 1]
    left = _violation(report, "r2/D")
    assert left["status"] == "left"
    assert left["reason"]["code"] == "time_limit"


# ------------------------------------------------------------------
# Rejected candidates in path_exhausted
# ------------------------------------------------------------------

def _numbers(value):
    if isinstance(value, bool):
        return []
    if isinstance(value, (int, float)):
        return [float(value)]
    if isinstance(value, dict):
        value = list(value.values())
    if isinstance(value, list):
        return [number for item in value for number in _numbers(item)]
    return []


def _rejected(reason, instance):
    """Entries of the state rejected that name the instance, in any layout."""
    entries = reason["figures"]["cells"].get("rejected", [])
    return [entry for entry in entries if f'"{instance}"' in json.dumps(entry)]


@pytest.mark.parametrize("u2_start", ["R", pytest.param("SL", marks=pytest.mark.xfail(strict=True, reason=(
    "the world expects u2's resize to be rejected as no_gain, but a resize is drawn only in a wiring round, "
    "where its estimated nets carry the guard band of section 9, so the trial fails at r2/D itself "
    "(-20 to -24.97 ps); and u2 at SLVT still has a larger size, so it is not in the state fastest")))])
def test_path_exhausted_lists_every_rejected_candidate_with_its_reason(setup, u2_start):
    # r2/D keeps 20 ps of failing slack. u1's swap would take r1/D from 0 to -10 ps at func/SS;
    # u2's candidate (an LVT swap, or from SLVT a resize) recovers 0.03 ps. No reason of its
    # own fits the pair, so r2/D is path_exhausted and both show under rejected. From SLVT,
    # u2 is also at its fastest flavour and is listed under both states.
    _queue_world(setup)
    _single_round(setup)
    world = setup.world
    world["endpoints"]["r1/D"]["func/SS"]["max"] = 0.0
    world["cones"]["u1"] = ["r2/D", "r1/D"]
    world["swap_effects"] = {}
    _effect(setup, "u1", SWAP_L["u1"], "r2/D", 12.0)
    _effect(setup, "u1", SWAP_L["u1"], "r1/D", -10.0)
    if u2_start == "SL":
        next(item for item in world["instances"] if item["name"] == "u2")["master"] = SWAP_SL["u2"]
        world["delay"]["INVx2_ASAP7_75t_SL"] = {"SS": 10.0, "FF": 4.0}
        kind, master = "resize", "INVx2_ASAP7_75t_SL"
    else:
        kind, master = "vt_swap", SWAP_L["u2"]
    _effect(setup, "u2", master, "r2/D", 0.03)
    setup.coordinator().run()
    report = setup.report()

    assert _kept(report) == set()
    left = _violation(report, "r2/D")
    assert left["status"] == "left"
    assert left["reason"]["code"] == "path_exhausted"

    u1 = _rejected(left["reason"], "u1")
    assert len(u1) == 1
    text = json.dumps(u1[0])
    for word in ("vt_swap", SWAP_L["u1"], "would_worsen", "r1/D", "func/SS"):
        assert f'"{word}"' in text, word
    assert 10.0 in [abs(number) for number in _numbers(u1[0])]

    u2 = _rejected(left["reason"], "u2")
    assert len(u2) == 1
    text = json.dumps(u2[0])
    for word in (kind, master, "no_gain"):
        assert f'"{word}"' in text, word
    assert any(number == pytest.approx(0.03) for number in _numbers(u2[0]))
    assert ("u2" in left["reason"]["figures"]["cells"]["fastest"]) is (u2_start == "SL")


# ------------------------------------------------------------------
# Ledger
# ------------------------------------------------------------------

def test_swap_over_the_leakage_allowance_is_refused_untried(setup):
    # 1% of 50340 pW leaves setup 453 pW after the hold reserve: u2 (280) fits, u1 (490) after it does not.
    _queue_world(setup)
    _single_round(setup)
    setup.extra += "\n[budget]\nleakage_pct = 1.0\n"
    setup.coordinator().run()
    report = setup.report()

    assert [swap[:2] for swap in _swaps(report)] == [("u2", SWAP_L["u2"])]
    assert not any(instance == "u1" for edits, _ in _trials(setup) for instance, _ in edits)
    assert report["ledger"]["leakage"]["refused"]["setup"] >= 1
    assert report["ledger"]["leakage"]["spent"]["setup"] == pytest.approx(280.0)
    left = _violation(report, "r2/D")
    assert left["status"] == "left"
    assert left["reason"]["code"] == "leakage_budget"


def _shared_and_deep_world(setup):
    """u_sh sits on the paths of five endpoints 3 ps short; u_deep on one endpoint 40 ps short.

    The LVT swap of either costs 280 pW and saves 4 ps on its own stage, so the shared cell
    recovers 15 ps of TNS and the deep one 4 ps.
    """
    world = setup.world
    world["endpoints"]["r2/D"]["func/SS"]["max"] = 50.0
    world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0
    world["swap_effects"] = {}
    world["trial_log"] = str(setup.folder / "trials.jsonl")
    world["instances"] += [
        {"name": "u_sh", "master": "INVx1_ASAP7_75t_R", "x": 10.8, "y": 0.0, "pins": {"A": "q1", "Y": "n_sh"}},
        {"name": "u_deep", "master": "INVx1_ASAP7_75t_R", "x": 11.88, "y": 0.0,
         "pins": {"A": "q1", "Y": "n_deep"}}]
    shared = [f"ra{index}" for index in range(5)]
    for index, name in enumerate(shared + ["rd"]):
        _add_flop(setup, name, 12.96 + 1.08 * index)
        flop = next(item for item in world["instances"] if item["name"] == name)
        flop["pins"]["D"] = "n_deep" if name == "rd" else "n_sh"
        world["ports"].append({"name": f"o_{name}", "direction": "OUTPUT", "net": f"q_{name}"})
        cell = "u_deep" if name == "rd" else "u_sh"
        world["endpoints"][f"{name}/D"]["func/SS"]["max"] = -40.0 if name == "rd" else -3.0
        world["paths"][f"{name}/D"] = {"max": ["r1", cell], "min": ["r1", cell]}
        _effect(setup, cell, SWAP_L["u2"], f"{name}/D", 4.0)
    world["cones"]["u_sh"] = [f"{name}/D" for name in shared]
    world["cones"]["u_deep"] = ["rd/D"]
    return shared


def test_shared_cell_takes_the_leakage_before_a_deep_path(setup):
    # 1% of the start's leakage leaves setup about 457 pW after the hold reserve, enough for one
    # swap of 280 pW. Worst first would spend it on u_deep for 4 ps; ranked by TNS per leakage,
    # u_sh takes it and recovers 15 ps, and u_deep is refused for the budget.
    shared = _shared_and_deep_world(setup)
    setup.extra += "\n[rounds]\nwiring = 0\n\n[budget]\nleakage_pct = 1.0\n"
    setup.coordinator().run()
    report = setup.report()

    assert _kept(report) == {("u_sh", SWAP_L["u2"])}
    assert not any(instance == "u_deep" for edits, _ in _trials(setup) for instance, _ in edits)
    for name in shared:
        assert _violation(report, f"{name}/D")["status"] == "fixed"
    deep = _violation(report, "rd/D")
    assert deep["status"] == "left" and deep["reason"]["code"] == "leakage_budget"
    assert report["ledger"]["leakage"]["spent"]["setup"] == pytest.approx(280.0)
    assert report["ledger"]["leakage"]["refused"]["setup"] >= 1
    summary = {entry["scenario"]: entry for entry in report["summary"]}
    assert summary["func/SS"]["end"]["tns"] == pytest.approx(-40.0)
