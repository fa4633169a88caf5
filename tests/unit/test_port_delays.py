# ------------------------------------------------------------------
# test_port_delays.py  No delay cell in front of a port
# ------------------------------------------------------------------

from types import SimpleNamespace

from tregaron_eco.acceptance import Failure
from tregaron_eco.model import Candidate, Edit, IdSource
from tregaron_eco.repair import Design, Instance, Master, Net, Port
from tregaron_eco.repair import hold as hold_repair
from tregaron_eco.repair import setup as setup_repair
from tregaron_eco.sitemap import Row, SiteMap

BUFFER = "BUFx2_ASAP7_75t_R"
DELAY  = "HB1xp67_ASAP7_75t_R"

# ASAP7 placement site, um
SITE_WIDTH  = 0.054
SITE_HEIGHT = 0.270


# ------------------------------------------------------------------
# Design and run
# ------------------------------------------------------------------

def design():
    """u1 drives the port host_ready and the buffer u2 on n_ready."""
    result = Design()
    pins = {"A": ("INPUT", "SIGNAL"), "Y": ("OUTPUT", "SIGNAL")}
    result.masters[BUFFER] = Master(BUFFER, width=4 * SITE_WIDTH, height=SITE_HEIGHT, sites=4, pins=dict(pins))
    result.masters[DELAY] = Master(DELAY, width=4 * SITE_WIDTH, height=SITE_HEIGHT, sites=4, pins=dict(pins))
    result.add_instance(Instance("u1", BUFFER, x=1.08, y=0.0, width=4 * SITE_WIDTH, height=SITE_HEIGHT,
                                 pins={"A": "n_in", "Y": "n_ready"}))
    result.add_instance(Instance("u2", BUFFER, x=2.16, y=0.0, width=4 * SITE_WIDTH, height=SITE_HEIGHT,
                                 pins={"A": "n_ready", "Y": "n_out"}))
    result.add_net(Net("n_in", None, ["u1/A"]))
    result.add_net(Net("n_ready", "u1/Y", ["host_ready", "u2/A"]))
    result.add_net(Net("n_out", "u2/Y", []))

    # The port has a placed pin, so that only the port rule can refuse it
    result.ports["host_ready"] = Port("host_ready", "OUTPUT", "n_ready", 3.24, 0.0)
    return result


class Run:
    """The parts of the coordinator that a delay and a combined trial use."""

    round_number = 2
    wire_free    = False
    congestion   = None

    def __init__(self):
        self.design = design()
        self.sitemap = SiteMap(SITE_WIDTH, SITE_HEIGHT,
                               [Row(f"ROW_{index}", 0.0, index * SITE_HEIGHT, 100) for index in range(4)])
        self.config = SimpleNamespace(layout=SimpleNamespace(search_radius_um=10.0, congestion_limit=1.0))
        self.ids = IdSource(100)
        self.geometry = {}
        self.last_block = None
        self.trials = []

    def count_candidate(self, number=1):
        pass

    def new_names(self, change_id, index):
        return f"eco_r2_{change_id}_{index}", f"eco_r2_{change_id}_{index}_n"

    def candidate_gcells(self, edges):
        return []

    def set_geometry(self, candidate, nets):
        self.geometry[candidate.id] = dict(nets)
        candidate.estimated = sorted(nets)

    def try_candidates(self, candidates):
        self.trials.append(candidates)
        return SimpleNamespace(error=None, passed=True, failures=[])


# ------------------------------------------------------------------
# Hold delays
# ------------------------------------------------------------------

def test_a_port_takes_no_delay():
    run = Run()
    assert run.design.is_port("host_ready")
    assert hold_repair.delay_candidate(run, "host_ready", [DELAY], [1]) is None
    assert run.last_block[0] == "port"


def test_a_cell_pin_on_the_port_net_takes_a_delay():
    # The same net and master give a whole delay at a cell pin
    run = Run()
    candidate = hold_repair.delay_candidate(run, "u2/A", [DELAY], [1])
    assert candidate is not None
    assert [(edit.op, edit.master, edit.from_net, edit.loads) for edit in candidate.edits] == \
        [("insert", DELAY, "n_ready", ["u2/A"])]


# ------------------------------------------------------------------
# Combined setup candidates
# ------------------------------------------------------------------

def test_a_setup_candidate_is_not_joined_to_a_delay_at_a_port(monkeypatch):
    monkeypatch.setattr(hold_repair, "_pin_free", lambda run, pin: True)
    monkeypatch.setattr(hold_repair, "delay_masters", lambda run: [DELAY])
    run = Run()
    swapped = Candidate(id=40, kind="vt_swap", edits=[Edit.swap("u1", "BUFx2_ASAP7_75t_SL")], targets=[1])
    failure = Failure("func/FF", "host_ready", "min", 3.0, -0.5, "met")
    assert setup_repair.combined(run, swapped, [failure]) is None
    assert run.trials == []
