# ------------------------------------------------------------------
# test_trial_cones.py  Trial endpoint sets after rewiring edits
# ------------------------------------------------------------------

import json
import os
import subprocess

import pytest

from tregaron_eco.workers import client
from conftest import start

# The specification defines set A as the fanout cone of the changed nets and
# set B as the cone of the neighbours less set A, so both are compared for
# equality. A superset is not accepted either: an extra endpoint in set A is
# judged with the guard band instead of against its own value, and is taken
# out of set B, so it can change which candidates pass.

# Both inputs of _808_ have loads beside it, and each input net reaches
# endpoints that the other does not.
SWAP_PINS = {"op": "swap_pins", "instance": "_808_", "pins": ["A", "B"]}


def swap(instance, master):
    return {"op": "swap", "instance": instance, "master": master}


def insert(name, from_net, loads, master="BUFx2_ASAP7_75t_R"):
    return {"op": "insert", "instance": name, "master": master, "net": f"{name}_n", "from_net": from_net,
            "loads": loads, "x": 4.968, "y": 2.16, "orient": "R0"}


def clone(name, source, from_net, loads, master="INVx2_ASAP7_75t_R"):
    return {"op": "clone", "instance": name, "master": master, "source": source, "net": f"{name}_n",
            "from_net": from_net, "loads": loads, "x": 9.72, "y": 8.64, "orient": "R0"}


def remove(instance):
    return {"op": "remove", "instance": instance}


# ------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------

# A buffer on net72 takes two of its four loads, which reach other
# endpoints than the two left behind (acc_out[16] only through output73).
INSERT = insert("eco_r1_1_0", "net72", ["_777_/D", "output73/A"])

# The copy of _774_ takes two of four loads, each on the way to another
# register, so _482_ reaches two registers fewer after it.
CLONE = clone("eco_r1_2_0", "_774_", "_482_", ["_775_/B", "_787_/C"])

# place205 leaves net68 with its two loads _899_/CI and output69/A beside _936_/A.
REMOVE = remove("place205")

# Each case: its edits in order, the cells tried after them, and the nets
# that the edits rewire, which serve as neighbours of the later trials.
CASES = {
    "pin_swap": ([SWAP_PINS], ["place198", "place215", "_808_"], ["net197", "net214"]),
    "insert": ([INSERT], ["_777_", "output73", "_771_", "_768_", "eco_r1_1_0"], ["net72", "eco_r1_1_0_n"]),
    "clone": ([CLONE], ["_774_", "eco_r1_2_0", "_775_", "_795_"], ["_482_", "eco_r1_2_0_n"]),
    "remove": ([REMOVE], ["_899_", "output69", "_852_", "place205"], ["net68", "net204"]),
}


# ------------------------------------------------------------------
# Fanout from a session of its own
# ------------------------------------------------------------------

def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# get_fanout -from a net reads only the first load of the net in this
# OpenSTA, so the cone is asked from the net's load pins and output ports.
FANOUT_TCL = r"""
read_db {database}
foreach file {{{liberty}}} {{ read_liberty $file }}
read_sdc {sdc}
foreach net [get_nets -hierarchical *] {{ set by_name([get_full_name $net]) $net }}
set queries [open {queries}]
while {{[gets $queries line] >= 0}} {{
    set index [lindex $line 0]
    foreach name [lrange $line 1 end] {{
        if {{![info exists by_name($name)]}} {{
            puts "MISSING $index $name"
            continue
        }}
        set net $by_name($name)
        set sinks [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
                          [get_ports -quiet -of_objects $net -filter "direction==output"]]
        if {{[llength $sinks] == 0}} {{ continue }}
        foreach pin [get_fanout -from $sinks -flat -endpoints_only] {{
            puts "CONE $index [get_full_name $pin]"
        }}
    }}
    puts "DONE $index"
}}
close $queries
"""


class State:
    """The block after a list of edits, as a layout worker of its own applies and writes it."""

    def __init__(self, block, folder, edits):
        folder.mkdir(parents=True, exist_ok=True)
        self.block = block
        self.folder = folder
        self.database = folder / "state.odb"
        self.sessions = 0
        self.known = {}
        worker = start("layout", "layout", folder, memory_gb=8.0)
        try:
            worker.call("load", block.layout_load(threads=2))
            if edits:
                worker.call("apply", {"edits": edits})
            found = worker.call("netlist")
            self.digest = worker.call("write", {"database": str(self.database)})["netlist"]
        finally:
            worker.stop()
        self.instances = {item["name"]: item for item in found["instances"]}
        self.nets = {item["name"] for item in found["nets"]}

    def nets_of(self, instance):
        return sorted(set(self.instances[instance]["pins"].values()) & self.nets)

    def cones(self, queries):
        """Endpoints that get_fanout gives for each list of nets, by their unescaped names."""
        keys = [tuple(sorted(nets)) for nets in queries]
        asked = sorted(set(keys) - set(self.known))
        if asked:
            self.known.update(zip(asked, self._session(asked)))
        return [self.known[key] for key in keys]

    def _session(self, queries):
        lines = [" ".join([str(index)] + ["{" + unescape(net) + "}" for net in nets])
                 for index, nets in enumerate(queries)]
        self.sessions += 1
        query_file = self.folder / f"queries_{self.sessions}.txt"
        query_file.write_text("\n".join(lines) + "\n")
        script = query_file.with_suffix(".tcl")
        script.write_text(FANOUT_TCL.format(database=self.database, liberty=" ".join(self.block.liberty("SS")),
                                            sdc=self.block.sdc, queries=query_file))
        completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                   capture_output=True, text=True, timeout=300,
                                   env=dict(os.environ, TMPDIR=str(self.folder)))
        assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
        found = [set() for _ in queries]
        done = set()
        for line in completed.stdout.splitlines():
            words = line.split()
            if words[:1] == ["CONE"]:
                found[int(words[1])].add(words[2])
            elif words[:1] == ["DONE"]:
                done.add(int(words[1]))
            elif words[:1] == ["MISSING"]:
                raise AssertionError(f"net {words[2]} not found in the written database")
        assert done == set(range(len(queries))), completed.stdout[-2000:]
        return found


@pytest.fixture(scope="module")
def states(block, tmp_path_factory):
    """States of the block by their edits, each written and read once."""
    folder = tmp_path_factory.mktemp("states")
    found = {}

    def state(edits):
        key = json.dumps(edits, sort_keys=True)
        if key not in found:
            found[key] = State(block, folder / f"state_{len(found)}", edits)
        return found[key]
    return state


@pytest.fixture
def worker(block, tmp_path):
    worker = start("func/SS", "scenario", tmp_path, memory_gb=4.0)
    worker.call("load", block.scenario_load("SS"))
    # The worker's slacks reply names the block's endpoints, among them
    # unconstrained outputs such as _936_/SN, and none of these edits adds one.
    worker.endpoints = {unescape(pin): pin for pin in worker.call("slacks", {"pins": "all"})["slacks"]}
    worker.clock_nets = set(worker.call("clock_network")["nets"])
    yield worker
    worker.stop()


# ------------------------------------------------------------------
# Trials against the fanout
# ------------------------------------------------------------------

def other_flavour(master):
    return master[:-2] + "_L" if master.endswith("_R") else master.rsplit("_", 1)[0] + "_R"


def endpoint_set(worker, pins):
    return {worker.endpoints[pin] for pin in pins if pin in worker.endpoints}


def expected_sets(worker, state, cells, rewired):
    """Set A and set B of a Vt swap trial of each cell.

    The neighbours of a trial are the rewired nets that it leaves untouched,
    or those named with the cell."""
    trials = []
    for cell in cells:
        cell, named = (cell, None) if isinstance(cell, str) else cell
        if cell not in state.instances:
            continue
        nets = state.nets_of(cell)
        assert "CLK" not in state.instances[cell]["pins"] and not set(nets) & worker.clock_nets, \
            f"{cell} loads a clock net, so its set A also takes the clock rule"
        neighbours = [net for net in (named or rewired) if net in state.nets and net not in nets]
        trials.append((cell, nets, neighbours))
    assert trials
    cones = state.cones([nets for _, nets, _ in trials] + [neighbours for _, _, neighbours in trials])
    found = {}
    for index, (cell, nets, neighbours) in enumerate(trials):
        set_a = endpoint_set(worker, cones[index])
        found[cell] = {"nets": nets, "neighbours": neighbours, "set_a": set_a,
                       "set_b": endpoint_set(worker, cones[len(trials) + index]) - set_a}
    return found


def compare(reply, expected, step):
    misses = []
    for name in ("set_a", "set_b"):
        found = set(reply[name])
        if found != expected[name]:
            misses.append(f"{step}, {name}: missing {sorted(expected[name] - found)}, "
                          f"extra {sorted(found - expected[name])}")
    return misses


def check_trials(worker, state, cells, rewired, step):
    expected = expected_sets(worker, state, cells, rewired)
    misses = []
    digest = worker.call("digest")["netlist"]
    for cell, sets in expected.items():
        edit = swap(cell, other_flavour(state.instances[cell]["master"]))
        reply = worker.call("trial", {"edits": [edit], "neighbours": sets["neighbours"]})
        assert worker.call("undo")["digest"] == digest
        assert reply["nets"] == sets["nets"], f"{step}, {cell}: trial nets {reply['nets']}, netlist {sets['nets']}"
        misses += compare(reply, sets, f"{step}, swap of {cell}")
    assert not misses, "\n".join(misses)
    return expected


def changed_nets(edits, before, after):
    """Nets whose driver or loads the edits change, as they stand after the edits."""
    found = set()
    for edit in edits:
        if edit["op"] == "swap_pins":
            found |= {before.instances[edit["instance"]]["pins"][pin] for pin in edit["pins"]}
        elif edit["op"] == "insert":
            found |= {edit["from_net"], edit["net"]}
        elif edit["op"] == "clone":
            found |= {edit["from_net"], edit["net"]} | set(before.nets_of(edit["source"]))
        else:
            found |= set(before.nets_of(edit["instance"]))
    return sorted(found & after.nets)


def close_trial(worker, states, applied, edits, keep):
    """The trial of the edits on top of those applied, checked against the fanout of its changed nets."""
    before, after = states(applied), states(applied + edits)
    nets = changed_nets(edits, before, after)
    expected = {"set_a": endpoint_set(worker, after.cones([nets])[0]), "set_b": set()}
    reply = worker.call("trial", {"edits": edits})
    digest = worker.call("commit" if keep else "undo")["digest"]
    assert digest == (after if keep else before).digest
    misses = compare(reply, expected, f"trial of {[edit['op'] for edit in edits]} on {nets}")
    assert not misses, "\n".join(misses)


def changes(first, second):
    return sorted(cell for cell in first.keys() & second.keys()
                  if (first[cell]["set_a"], first[cell]["set_b"]) != (second[cell]["set_a"], second[cell]["set_b"]))


@pytest.mark.parametrize("keep", [True, False], ids=["committed", "undone"])
@pytest.mark.parametrize("case", sorted(CASES))
def test_cones_after_a_rewiring_edit(worker, states, case, keep):
    edits, cells, rewired = CASES[case]
    begin = states([])
    assert worker.call("digest")["netlist"] == begin.digest

    # The later trials once on the start, so the worker has their cones at hand
    start_sets = check_trials(worker, begin, cells, rewired, "start")

    # A pin swap moves no endpoint between cones, since both pins reach the
    # same outputs. Every other edit must, or the case shows nothing.
    rewired_sets = expected_sets(worker, states(edits), cells, rewired)
    assert bool(changes(start_sets, rewired_sets)) == (case != "pin_swap")

    close_trial(worker, states, [], edits, keep)
    check_trials(worker, states(edits) if keep else begin, cells, rewired, "committed" if keep else "undone")


# ------------------------------------------------------------------
# Two rewiring edits on one path
# ------------------------------------------------------------------

# After the removal of place205 a copy of _852_ takes two of the loads that
# net68 then holds, one of them a former load of place205.
CHAIN_CLONE = clone("eco_r2_1_0", "_852_", "net68", ["_936_/A", "output69/A"])

# A second buffer behind the first takes output73 off eco_r1_1_0_n.
SECOND_INSERT = insert("eco_r2_2_0", "eco_r1_1_0_n", ["output73/A"])

CHAINS = {
    "remove_then_clone": ([[REMOVE], [CHAIN_CLONE]], ["_899_", "output69", "_936_", "_852_", "eco_r2_1_0"],
                          ["net68", "net204", "eco_r2_1_0_n"]),
    "insert_then_insert": ([[INSERT], [SECOND_INSERT]], ["_777_", "output73", "_768_", "eco_r1_1_0", "eco_r2_2_0"],
                           ["net72", "eco_r1_1_0_n", "eco_r2_2_0_n"]),
}


@pytest.mark.parametrize("chain", sorted(CHAINS))
def test_cones_after_two_rewiring_commits(worker, states, chain):
    steps, cells, rewired = CHAINS[chain]
    check_trials(worker, states([]), cells, rewired, "start")
    applied = []
    for number, edits in enumerate(steps, 1):
        close_trial(worker, states, applied, edits, keep=True)
        applied += edits
        check_trials(worker, states(applied), cells, rewired, f"commit {number}")


def test_cones_after_a_commit_and_an_undone_clone_of_its_buffer(worker, states):
    # A copy of the new buffer is tried on the net it drives and undone.
    copy = clone("eco_r2_3_0", "eco_r1_1_0", "eco_r1_1_0_n", ["_777_/D"], master="BUFx2_ASAP7_75t_R")
    cells = ["_777_", "output73", "_768_", "eco_r1_1_0"]
    rewired = ["net72", "eco_r1_1_0_n"]
    check_trials(worker, states([]), cells, rewired, "start")
    close_trial(worker, states, [], [INSERT], keep=True)
    check_trials(worker, states([INSERT]), cells, rewired, "insert committed")
    close_trial(worker, states, [INSERT], [copy], keep=False)
    check_trials(worker, states([INSERT]), cells, rewired, "clone undone")


# ------------------------------------------------------------------
# Source net of a clone
# ------------------------------------------------------------------

# _820_ reaches acc_q[0] alone, so a trial of it with _482_ as neighbour
# has the cone of _482_ as its set B.
SOURCE_PROBE = ("_820_", ["_482_"])
SOURCE_INSERT = insert("eco_r2_4_0", "_482_", ["_795_/A1"])
CLONE_REMOVAL = remove("eco_r1_2_0")


def test_set_b_of_a_clone_source_net_after_the_clone(worker, states):
    check_trials(worker, states([]), [SOURCE_PROBE], [], "start")
    close_trial(worker, states, [], [CLONE], keep=True)
    check_trials(worker, states([CLONE]), [SOURCE_PROBE], [], "clone committed")


def test_set_a_of_an_insert_on_a_clone_source_net(worker, states):
    close_trial(worker, states, [], [CLONE], keep=True)
    close_trial(worker, states, [CLONE], [SOURCE_INSERT], keep=False)


@pytest.mark.parametrize("arrival", ["applied", "refused_trial"])
def test_cones_of_a_source_net_after_its_clone_is_removed(worker, states, arrival):
    # The clone reaches the worker by apply, as the coordinator applies
    # edits outside the acceptance rule, or by a commit followed by a trial
    # that is refused.
    if arrival == "applied":
        assert worker.call("apply", {"edits": [CLONE]})["digest"] == states([CLONE]).digest
    else:
        close_trial(worker, states, [], [CLONE], keep=True)
        with pytest.raises(client.WorkerError) as caught:
            worker.call("trial", {"edits": [swap("no_such_cell", "INVx1_ASAP7_75t_L")]})
        assert caught.value.code == "not_found"
    check_trials(worker, states([CLONE]), [SOURCE_PROBE], [], "clone in place")

    # The removal returns the two loads to _482_.
    close_trial(worker, states, [CLONE], [CLONE_REMOVAL], keep=True)
    removed = states([CLONE, CLONE_REMOVAL])
    assert removed.digest == states([]).digest
    close_trial(worker, states, [CLONE, CLONE_REMOVAL], [SOURCE_INSERT], keep=False)
    check_trials(worker, removed, [SOURCE_PROBE], [], "clone removed")
