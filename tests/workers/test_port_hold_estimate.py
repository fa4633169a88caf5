# ------------------------------------------------------------------
# test_port_hold_estimate.py  Predicted hold slack at an output port
# ------------------------------------------------------------------

import json

import pytest

from tregaron_eco.config import load_config
from tregaron_eco.coordinator import Coordinator
from tregaron_eco.model import Candidate, Edit
from tregaron_eco.repair import setup as setup_repair
from tregaron_eco.repair import spanning_tree, tree_length

# The specification's run tolerance
TOLERANCE_PS = 0.5

# The block's SDC gives every output an output delay of 40 ps for both
# analyses, so each output port has a hold check of its own, at SS and FF.
CONFIG = """\
database  = "{database}"
netlist   = "{netlist}"
top       = "eco_block"
output    = "{output}"
lef       = {lef}
rcx_rules = "{rcx_rules}"

[[mode]]
name = "func"
sdc  = ["{sdc}"]

[[corner]]
name    = "SS"
role    = "slow"
liberty = {liberty_ss}
spef    = "{spef}"

[[corner]]
name    = "FF"
role    = "fast"
liberty = {liberty_ff}
spef    = "{spef}"

[layout]
deck_check   = false
route_layers = ["M2", "M7"]
"""


def _strings(items):
    return json.dumps([str(item) for item in items])


def _output_nets(run):
    """Nets to an output port, longest first: (length, port, net, driver instance)."""
    found = []
    for name, port in run.design.ports.items():
        if port.direction != "OUTPUT":
            continue
        geometry = run.net_geometry([port.net])
        if port.net not in geometry:
            continue
        points, driver = geometry[port.net]
        instance = run.design.instance_of(driver)
        if instance is not None:
            found.append((tree_length(spanning_tree(points, driver)), name, port.net, instance.name))
    return sorted(found, reverse=True)


@pytest.fixture(scope="module")
def port_resize(block, tmp_path_factory):
    """A resize of the driver of the longest output net that has room: predicted, routed and extracted."""
    folder = tmp_path_factory.mktemp("port_hold")
    path = folder / "run.toml"
    path.write_text(CONFIG.format(database=block.database, netlist=block.database.with_name("6_final.v"),
                                  output=folder / "out", lef=_strings(block.lef), rcx_rules=block.rcx_rules,
                                  sdc=block.sdc, spef=block.spef, liberty_ss=_strings(block.liberty("SS")),
                                  liberty_ff=_strings(block.liberty("FF"))))
    run = Coordinator(load_config(path))
    logs = folder / "logs"
    logs.mkdir()
    run.log_folder = logs
    found = {}
    try:
        run._load(logs)
        run._prepare_output()
        run._measure_start()

        # The longest output net whose driver has a stronger master that fits
        # in place. On this block the longest of all (acc_out[10], 3.5 um)
        # has no room for one, and the next (acc_out[11], 3.3 um) is taken.
        nets = _output_nets(run)
        found["skipped"] = []
        for length, port, net, driver in nets:
            resized = setup_repair.resize_master(run, driver) if setup_repair.editable(run, driver) \
                and not run.design.is_register(driver) else None
            if resized is not None:
                break
            found["skipped"].append((port, length))
        else:
            pytest.fail("no output net has a driver that can be resized in place")
        master, site = resized
        edit = Edit.swap(driver, master)
        candidate = Candidate(id=run.ids.next(), kind="resize", edits=[edit],
                              nets=sorted(name for name in run.design.instances[driver].pins.values() if name))
        run.set_geometry(candidate, run.net_geometry(candidate.nets))
        found.update(port=port, net=net, length=length, driver=driver, master=master, longest=nets[0])

        # Prediction in each scenario, as the repair would try it
        parasitics = run._parasitics([candidate])
        found["estimate"] = {name: parasitics[name].get(net) for name in run.scenario_names}
        found["predicted"] = {}
        for name in run.scenario_names:
            run.call(name, "trial", {"edits": [edit.to_json()], "parasitics": parasitics[name]})
            found["predicted"][name] = run.call(name, "slacks", {"pins": [port]})["slacks"][port]
            run.call(name, "undo")

        # Route and extraction of the resize
        layout = run.pool.layout
        layout.call("apply", {"edits": [edit.to_json()]})
        if site.width:
            layout.call("remove_fill", {"boxes": [list(run.sitemap.box(site.row, site.site, site.width))]})
        found["route"] = layout.call("route", {"attempt": 1, "nets": candidate.nets})
        found["checks"] = layout.call("check_routes", {"nets": candidate.nets})["nets"]
        spef = {corner: folder / f"{corner}.spef" for corner in ("SS", "FF")}
        layout.call("extract", {"corners": [{"name": corner, "index": 0, "spef": str(file)}
                                            for corner, file in spef.items()]})

        # Slack after extraction, in the same workers
        found["extracted"] = {}
        for name in run.scenario_names:
            run.call(name, "apply", {"edits": [edit.to_json()]})
            run.call(name, "read_spef", {"spef": str(spef[run.corner_of(name)])})
            found["extracted"][name] = run.call(name, "slacks", {"pins": [port]})["slacks"][port]
            found.setdefault("wire", {})[name] = run.call(name, "net_rc", {"nets": [net]})["nets"][net]
    finally:
        run.pool.close()
    return found


def test_resized_port_driver_routes_clean(port_resize):
    route = port_resize["route"]
    assert (route["markers"], route["opens"]) == (0, 0), route
    assert not any(check["open"] or check["markers"] for check in port_resize["checks"].values())


def test_port_net_is_estimated_to_its_port(port_resize):
    port = port_resize["port"]
    for name, estimate in port_resize["estimate"].items():
        assert estimate is not None, f"{name}: no estimate of {port_resize['net']}"
        assert set(estimate["elmore"]) == {port} and "pi_min" in estimate, estimate


def test_predicted_hold_at_a_port_is_not_later_than_extracted(port_resize):
    # A prediction later than the extracted slack, by more than the run's
    # tolerance, would let a resize break hold at the port after routing.
    lines = []
    for name, predicted in port_resize["predicted"].items():
        extracted = port_resize["extracted"][name]
        assert predicted["min"] and extracted["min"], f"{name}: no hold check at {port_resize['port']}"
        gap = predicted["min"][0] - extracted["min"][0]
        if gap > TOLERANCE_PS:
            lines.append(f"{name}: predicted hold slack {predicted['min'][0]:.3f} ps, extracted "
                         f"{extracted['min'][0]:.3f} ps ({gap:+.3f} ps)")
    assert not lines, (f"{port_resize['driver']} to {port_resize['master']} on {port_resize['net']} "
                       f"({port_resize['length']:.2f} um): " + "; ".join(lines))


def test_port_net_min_model_is_not_above_its_extracted_wire(port_resize):
    # The net has no pin but its port, and the SDC sets no load on it, so
    # the min model's capacitance is its wire alone.
    lines = []
    for name, estimate in port_resize["estimate"].items():
        model = estimate["pi_min"][0] + estimate["pi_min"][2]
        extracted = port_resize["wire"][name]["capacitance"]
        if model > extracted:
            lines.append(f"{name}: min model {model:.4f} fF against {extracted:.4f} fF extracted")
    assert not lines, f"{port_resize['net']} ({port_resize['length']:.2f} um): " + "; ".join(lines)
