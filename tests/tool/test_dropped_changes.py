# ------------------------------------------------------------------
# test_dropped_changes.py  Changes dropped after routing are not drawn again
# ------------------------------------------------------------------

NAND = "NAND2x1_ASAP7_75t_R"


# ------------------------------------------------------------------
# Same edits, by the rule of the specification
# ------------------------------------------------------------------

def _new_names(change):
    """The change's own new cells and nets, each by its place among the change's new cells."""
    names = {}
    index = 0
    for edit in change["edits"]:
        if edit["op"] in ("insert", "clone"):
            names[edit["instance"]] = f"new{index}"
            names[edit["net"]] = f"new{index}_n"
            index += 1
    return names


def _plain(name, names):
    """A net or pin with the change's own new names put in neutral form."""
    head, _, pin = name.rpartition("/")
    if head:
        return f"{names.get(head, head)}/{pin}"
    return names.get(name, name)


def edits_of(change):
    """Each edit as the specification compares it: op and instance, with the master of a swap,
    the pins of a pin swap, the place of a move, and for an insert or clone the master, source,
    driving net and loads, whatever the names of its new cell and net."""
    names = _new_names(change)
    found = []
    for edit in change["edits"]:
        op = edit["op"]
        if op == "swap":
            found.append((op, edit["instance"], edit["master"]))
        elif op == "swap_pins":
            found.append((op, edit["instance"], frozenset(edit["pins"])))
        elif op == "move":
            found.append((op, edit["instance"], round(edit["x"], 3), round(edit["y"], 3)))
        elif op in ("insert", "clone"):
            found.append((op, edit["master"], edit.get("source"), _plain(edit["from_net"], names),
                           frozenset(_plain(load, names) for load in edit["loads"])))
        else:
            found.append((op, edit["instance"]))
    return tuple(found)


def test_same_edits_ignore_the_names_of_new_cells_and_nets():
    # The comparison itself, on a two-cell delay chain drawn in rounds 1 and 2
    def chain(round_number, change_id, x):
        first, second = f"eco_r{round_number}_{change_id}_0", f"eco_r{round_number}_{change_id}_1"
        return {"edits": [
            {"op": "insert", "instance": first, "master": "HB2", "net": f"{first}_n", "from_net": "n3",
             "loads": ["r3/D"], "x": x, "y": 0.0},
            {"op": "insert", "instance": second, "master": "HB2", "net": f"{second}_n", "from_net": "n3",
             "loads": [f"{first}/A"], "x": x, "y": 0.0}]}

    assert edits_of(chain(1, 9, 1.0)) == edits_of(chain(2, 30, 2.0))
    other = chain(2, 30, 2.0)
    other["edits"][1]["master"] = "HB1"
    assert edits_of(chain(1, 9, 1.0)) != edits_of(other)
    assert edits_of({"edits": [{"op": "swap_pins", "instance": "u1", "pins": ["A", "B"]}]}) \
        == edits_of({"edits": [{"op": "swap_pins", "instance": "u1", "pins": ["B", "A"]}]})


# ------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------

def _dropped(report):
    return [change for change in report["changes"] if change["status"] == "dropped"]


def _drawn_again(report):
    """Changes of a later round with the same edits as a change that a failed route dropped."""
    found = []
    for dropped in _dropped(report):
        for change in report["changes"]:
            if change["kind"] == "revert" or change["round"] <= dropped["round"]:
                continue
            if edits_of(change) == edits_of(dropped):
                found.append((dropped["id"], change["id"], change["round"], change["status"]))
    return found


def _violation(report, pin, kind):
    return next(item for item in report["violations"] if item["pin"] == pin and item["kind"] == kind)


def _no_hold(setup):
    setup.world["endpoints"]["r3/D"]["func/FF"]["min"] = 5.0


# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

def test_hold_delay_dropped_after_routing_is_not_drawn_again(setup):
    # Round 1's delay on n3 fails its first check and is dropped. Round 2 must take another
    # master or site, never the same delay under new names.
    setup.world["route_fail"] = {"n3": 1}
    setup.world["kept_wiring"] = []
    setup.coordinator().run()
    report = setup.report()
    dropped = _dropped(report)
    assert [(change["kind"], change["round"]) for change in dropped] == [("delay", 1)]
    assert any(change["kind"] == "delay" and change["round"] == 2 for change in report["changes"])
    assert _drawn_again(report) == []


NEW_NET_REASON = ("a change is remembered as dropped, and its violations given route_failed, only when one of "
                  "its nets that still exist after the drop failed; the drop deletes an inserted cell's own "
                  "output net, so a delay whose new net failed is forgotten and drawn again in the next round")


def _new_net_fails(setup):
    """Round 1's hold delay on n3 is eco_r1_9_0, and its own output net fails the first check."""
    setup.world["route_fail"] = {"eco_r1_9_0_n": 1}
    setup.world["kept_wiring"] = []


def test_hold_delay_world_names_its_new_net(setup):
    # The world of the two tests below, checked on its own terms: the delay on n3 is change 9
    # of round 1, so its net is eco_r1_9_0_n, and that net's failures drop it
    _new_net_fails(setup)
    setup.coordinator().run()
    report = setup.report()
    dropped = _dropped(report)
    assert [(change["round"], change["edits"][0]["net"]) for change in dropped] == [(1, "eco_r1_9_0_n")]


def test_hold_delay_whose_own_net_failed_is_not_drawn_again(setup):
    _new_net_fails(setup)
    setup.coordinator().run()
    report = setup.report()
    assert [change["kind"] for change in _dropped(report)] == ["delay"]
    assert _drawn_again(report) == []


def test_violation_of_a_delay_whose_own_net_failed_keeps_route_failed(setup):
    setup.extra = "\n[rounds]\nwiring = 1\n"
    _new_net_fails(setup)
    setup.coordinator().run()
    report = setup.report()
    hold = _violation(report, "r3/D", "hold")
    assert hold["status"] == "left"
    assert hold["reason"]["code"] == "route_failed", hold["reason"]
    assert hold["reason"]["figures"]["net"] == "eco_r1_9_0_n"


def _chain_world(setup):
    # r3/D needs 31 ps of hold at FF, which two HB2 cells (40 ps) give and no single cell does
    setup.world["endpoints"]["r3/D"]["func/FF"]["min"] = -30.0
    setup.world["route_fail"] = {"n3": 1}
    setup.world["kept_wiring"] = []


def test_hold_delay_chain_dropped_after_routing_is_not_drawn_again(setup):
    _chain_world(setup)
    setup.coordinator().run()
    report = setup.report()
    dropped = _dropped(report)
    assert [(change["kind"], change["round"], len(change["edits"])) for change in dropped] == [("delay", 1, 2)]
    assert _drawn_again(report) == []


def test_hold_delay_chain_world_draws_a_chain(setup):
    # The world of the test above, checked on its own terms: round 1 draws one chain of two
    # cells on n3 and a failed route drops it
    _chain_world(setup)
    setup.coordinator().run()
    report = setup.report()
    chains = [change for change in report["changes"] if change["kind"] == "delay" and change["round"] == 1]
    assert [len(change["edits"]) for change in chains] == [2]
    assert chains[0]["status"] == "dropped"


# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

def _pin_swap_world(setup):
    """u1 as a NAND whose inputs A (late, q1) and B (early, n_in) swap to gain 25 ps at r2/D.

    No Vt swap helps and no hold fails, so the pin swap is the only setup change."""
    world = setup.world
    world["masters"][NAND]["functions"] = {"Y": "(!A) + (!B)"}
    del world["swap_effects"]
    _no_hold(setup)
    world["arcs"] = {NAND: {"A": [10.0, 20.0], "B": [5.0, 20.0]}}
    u1 = next(item for item in world["instances"] if item["name"] == "u1")
    u1["pins"]["B"] = "n_in"
    world["fanout"] = {"u1/A": ["r2/D"], "u1/B": ["r1/D"]}
    world["lever_effects"] = {"swap_pins u1": {"func/SS": {"r2/D": {"max": 25.0}},
                                               "func/FF": {"r2/D": {"max": 5.0}}}}


def test_pin_swap_dropped_after_routing_is_not_drawn_again(setup):
    _pin_swap_world(setup)
    setup.world["route_fail"] = {"q1": 1}
    setup.world["kept_wiring"] = []
    setup.coordinator().run()
    report = setup.report()
    dropped = _dropped(report)
    assert [(change["kind"], change["round"]) for change in dropped] == [("pin_swap", 1)]
    assert _drawn_again(report) == []
    assert not any(change["kind"] == "pin_swap" and change["round"] > 1 for change in report["changes"])


def test_setup_violation_of_a_dropped_pin_swap_keeps_route_failed(setup):
    _pin_swap_world(setup)
    setup.world["route_fail"] = {"q1": 1}
    setup.world["kept_wiring"] = []
    setup.coordinator().run()
    report = setup.report()
    violation = _violation(report, "r2/D", "setup")
    assert violation["status"] == "left"
    assert violation["reason"]["code"] == "route_failed", violation["reason"]
    assert violation["reason"]["figures"]["net"] == "q1"


# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

def _slew_world(setup):
    """Slew at u3/Y at SS, which a resize of u3 to BUFx4 repairs, and no hold work."""
    _no_hold(setup)
    setup.world["electrical"] = {"func/SS": {"u3/Y": {"slew": [60.0, 45.0]}}}
    setup.world["route_fail"] = {"n3": 1}
    setup.world["kept_wiring"] = []


def test_driver_resize_dropped_after_routing_is_not_drawn_again(setup):
    _slew_world(setup)
    setup.coordinator().run()
    report = setup.report()
    dropped = _dropped(report)
    assert [(change["kind"], change["round"], change["edits"]) for change in dropped] == [
        ("resize", 1, [{"op": "swap", "instance": "u3", "master": "BUFx4_ASAP7_75t_R"}])]
    assert _drawn_again(report) == []


def test_electrical_violation_of_a_dropped_resize_keeps_route_failed(setup):
    _slew_world(setup)
    setup.coordinator().run()
    report = setup.report()
    slew = _violation(report, "u3/Y", "slew")
    assert slew["status"] == "left"
    assert slew["reason"]["code"] == "route_failed", slew["reason"]
    assert slew["reason"]["figures"]["net"] == "n3"


# ------------------------------------------------------------------
# Changes dropped with another in the settle step
# ------------------------------------------------------------------

def _resize_in_round_1(setup, monkeypatch):
    """u3, the driver of n3, resized in round 1 ahead of the hold delay on n3, so both change n3."""
    from tregaron_eco.model import Candidate, Edit
    from tregaron_eco.repair import setup as setup_repair

    repair = setup_repair.repair

    def with_resize(coordinator):
        if coordinator.round_number == 1:
            candidate = Candidate(id=coordinator.ids.next(), kind="resize",
                                  edits=[Edit.swap("u3", "BUFx4_ASAP7_75t_R")])
            accepted, _ = coordinator.accept_batch([candidate], "setup")
            assert accepted == [candidate]
        repair(coordinator)

    monkeypatch.setattr(setup_repair, "repair", with_resize)


def test_delay_dropped_with_its_neighbour_in_the_settle_step_is_not_drawn_again(setup, monkeypatch):
    # q1 fails the first check, blocked by q2, and q2 fails its own first check and, with its
    # kept wiring back, the last, blocked by q1. A failing q1 would lose its resize alone before
    # a settling route, so the failing net here holds no change, and no settling route is made.
    # The settle step drops the resize on q1 and, sharing n3 with it, the hold delay. Both were
    # dropped after a failed route, so round 2 must not draw the same delay on n3 again.
    setup.deck = False
    _resize_in_round_1(setup, monkeypatch)
    setup.world["route_fail_checks"] = {"q1": [1], "q2": {"1": [], "2": ["q1"]}}
    setup.world["route_blocking"] = {"q1": ["q2"]}
    setup.coordinator().run()
    report = setup.report()
    dropped = _dropped(report)
    assert sorted(change["kind"] for change in dropped) == ["delay", "resize"]
    assert _drawn_again(report) == []
