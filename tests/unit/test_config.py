# ------------------------------------------------------------------
# test_config.py  Run configuration parsing and input errors
# ------------------------------------------------------------------

import copy
import shutil
import sys
import tomllib
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
if str(ROOT) not in sys.path:
    sys.path.append(str(ROOT))

from tregaron_eco import config  # noqa: E402
from tregaron_eco.config import InputError  # noqa: E402

CASE = ROOT / "tests" / "cases" / "unit" / "config"

# Placeholder inputs of block.toml, relative to its folder
INPUTS = ("start/6_final.odb", "start/6_final.v", "start/6_final_SS.spef", "start/6_final_TT.spef",
          "start/6_final_FF.spef", "lef/cells_b.lef", "lef/cells_a.lef", "rules/rcx_patterns.rules",
          "rules/setRC.tcl", "sdc/func.sdc", "sdc/bringup.sdc", "lib/cells_b_SS.lib", "lib/cells_a_SS.lib",
          "lib/fakeram_SS.lib", "lib/cells_TT.lib", "lib/cells_FF.lib")

# Placeholder kit files under FLOW_HOME
KIT_FILES = ("platforms/asap7/lef/asap7_tech_1x_201209.lef", "platforms/asap7/rcx_patterns.rules",
             "platforms/asap7/setRC.tcl")


class Block:
    """block.toml copied into a folder with every input it names."""

    def __init__(self, folder, case="block.toml"):
        self.folder = folder / "block"
        self.kit = folder / "kit"
        for name in INPUTS:
            self.create(self.folder / name)
        for name in KIT_FILES:
            self.create(self.kit / name)
        self.path = self.folder / case
        shutil.copy(CASE / case, self.path)
        self.environ = {"FLOW_HOME": str(self.kit), "PDK_ROOT": str(folder / "pdk")}

    @staticmethod
    def create(path):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("placeholder\n")

    def data(self):
        return tomllib.loads(self.path.read_text())

    def parse(self, data=None, environ=None, check_files=True):
        return config.parse_config(self.data() if data is None else data, self.folder,
                                   environ=self.environ if environ is None else environ,
                                   check_files=check_files, path=self.path)

    def error(self, data=None, environ=None, check_files=True):
        with pytest.raises(InputError) as caught:
            self.parse(data, environ, check_files)
        return caught.value


@pytest.fixture
def block(tmp_path):
    return Block(tmp_path)


def corner_entry(data, name):
    return next(entry for entry in data["corner"] if entry["name"] == name)


def assert_message(error, subject, problem):
    assert error.subject == subject
    assert error.problem == problem
    assert str(error) == f"{subject}: {problem}"
    assert error.message == f"tregaron-eco: error: {subject}: {problem}"
    assert "\n" not in error.message


# ------------------------------------------------------------------
# Valid configuration
# ------------------------------------------------------------------

def test_paths_resolve_against_the_configuration_folder(block):
    loaded = config.load_config(block.path, environ=block.environ)
    assert loaded.database == block.folder / "start/6_final.odb"
    assert loaded.netlist == block.folder / "start/6_final.v"
    assert loaded.top == "fft_engine"
    assert loaded.rcx_rules == block.folder / "rules/rcx_patterns.rules"
    assert loaded.wire_rc == block.folder / "rules/setRC.tcl"
    assert loaded.output == block.folder / "tregaron_out"
    assert all(Path(path).is_absolute() for path in loaded.lef)


def test_flow_home_is_replaced_and_globs_expand_sorted(block):
    loaded = block.parse()
    assert [Path(path) for path in loaded.lef] == [
        block.kit / "platforms/asap7/lef/asap7_tech_1x_201209.lef",
        block.folder / "lef/cells_a.lef",
        block.folder / "lef/cells_b.lef"]
    slow = loaded.corner("SS")
    assert [Path(path) for path in slow.liberty] == [
        block.folder / "lib/cells_a_SS.lib", block.folder / "lib/cells_b_SS.lib",
        block.folder / "lib/fakeram_SS.lib"]


def test_braced_variable_is_replaced(block):
    data = block.data()
    data["database"] = "${FLOW_HOME}/platforms/asap7/rcx_patterns.rules"
    assert block.parse(data).database == block.kit / "platforms/asap7/rcx_patterns.rules"


def test_modes_and_corners(block):
    loaded = block.parse()
    assert [mode.name for mode in loaded.modes] == ["func", "bringup"]
    assert [Path(path) for path in loaded.modes[1].sdc] == [block.folder / "sdc/func.sdc",
                                                            block.folder / "sdc/bringup.sdc"]
    assert [(corner.name, corner.role, corner.rcx_corner) for corner in loaded.corners] == [
        ("SS", "slow", 0), ("TT", "typical", 1), ("FF", "fast", 2)]
    assert Path(loaded.corner("TT").spef) == block.folder / "start/6_final_TT.spef"


def test_scenarios_are_modes_by_corners(block):
    scenarios = block.parse().scenarios()
    assert [scenario.name for scenario in scenarios] == [
        "func/SS", "func/TT", "func/FF", "bringup/SS", "bringup/TT", "bringup/FF"]
    first = scenarios[0]
    assert (first.mode, first.corner, first.role, first.pid) == ("func", "SS", "slow", None)
    assert scenarios[5].role == "fast"


def test_leakage_corner_is_the_first_fast_corner(block):
    data = block.data()
    extra = copy.deepcopy(corner_entry(data, "FF"))
    extra["name"] = "FF2"
    data["corner"].insert(0, extra)
    assert block.parse(data).leakage_corner.name == "FF2"
    assert block.parse().leakage_corner.name == "FF"


def test_synchronizers_and_protect(block):
    loaded = block.parse()
    data_chain, reset_chain = loaded.synchronizers
    assert (data_chain.first, data_chain.last, data_chain.kind, data_chain.stages) == (
        "u_fifo.read_gray_sync_q[0]", "u_fifo.read_gray_sync_q[1]", "data", 2)
    assert (reset_chain.kind, reset_chain.stages) == ("reset", 3)
    assert loaded.protect.nets == ["u_config/*"]
    assert loaded.protect.instances == []


def test_defaults_of_the_specification(block):
    loaded = block.parse()
    assert (loaded.budget.area_pct, loaded.budget.leakage_pct) == (3.0, 10.0)
    assert (loaded.budget.hold_share_area, loaded.budget.hold_share_leakage) == (0.4, 0.1)
    assert (loaded.rounds.wiring, loaded.rounds.wire_free, loaded.rounds.route_attempts,
            loaded.rounds.batch) == (2, True, 3, 32)
    acceptance = loaded.acceptance
    assert (acceptance.tolerance_ps, acceptance.guard_band_ps, acceptance.coupling_guard_ps,
            acceptance.cap_guard_ff, acceptance.guard_quantile, acceptance.guard_samples) == (
        0.5, 5.0, 1.0, 1.0, 0.95, 30)
    layout = loaded.layout
    assert (layout.search_radius_um, layout.congestion_limit, list(layout.route_layers),
            layout.max_displacement_um) == (10.0, 0.90, ["M2", "M5"], 2.0)
    assert (loaded.run.threads, loaded.run.scenario_memory_gb, loaded.run.layout_memory_gb) == (2, 4.0, 16.0)
    limits = loaded.limits
    assert (limits.load_s, limits.command_s, limits.route_s, limits.extract_s, limits.repair_s) == (
        1800, 600, 5400, 2700, 1800)


def test_kit_cell_lists_by_default(block):
    cells = block.parse().cells
    assert list(cells.vt_order) == ["_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"]
    assert list(cells.delays) == ["HB1xp67_ASAP7_75t_*", "HB2xp67_ASAP7_75t_*", "HB3xp67_ASAP7_75t_*",
                                  "HB4xp67_ASAP7_75t_*"]
    assert "BUFx12_ASAP7_75t_*" in cells.buffers and len(cells.buffers) == 6
    assert list(cells.dont_use) == ["*x1p*_ASAP7*", "*xp*_ASAP7*", "SDF*", "ICG*"]
    assert list(cells.fill) == ["FILLER_ASAP7_75t_*", "FILLERxp5_ASAP7_75t_*"]
    assert cells.free is None


def test_kit_files_by_default(block):
    data = block.data()
    del data["rcx_rules"], data["wire_rc"]
    loaded = block.parse(data)
    assert loaded.rcx_rules == block.kit / "platforms/asap7/rcx_patterns.rules"
    assert loaded.wire_rc == block.kit / "platforms/asap7/setRC.tcl"


def test_given_values_override_defaults(block):
    data = block.data()
    data["budget"] = {"area_pct": 2, "hold_share_leakage": 0.25}
    data["rounds"] = {"wiring": 1, "wire_free": False}
    data["acceptance"] = {"tolerance_ps": 0.25}
    data["cells"] = {"free": ["FILLER*", "DECAP*"]}
    loaded = block.parse(data)
    assert loaded.budget.area_pct == 2.0
    assert loaded.budget.hold_share_leakage == 0.25
    assert (loaded.rounds.wiring, loaded.rounds.wire_free) == (1, False)
    assert loaded.acceptance.tolerance_ps == 0.25
    assert list(loaded.cells.free) == ["FILLER*", "DECAP*"]


def test_tolerance_of_half_a_picosecond_is_allowed(block):
    data = block.data()
    data["acceptance"] = {"tolerance_ps": 0.5}
    assert block.parse(data).acceptance.tolerance_ps == 0.5


def test_input_files_name_every_input(block):
    files = dict((label, Path(path)) for label, path in block.parse().input_files()
                 if label in ("database", "netlist", "spef of corner FF"))
    assert files == {"database": block.folder / "start/6_final.odb",
                     "netlist": block.folder / "start/6_final.v",
                     "spef of corner FF": block.folder / "start/6_final_FF.spef"}


# ------------------------------------------------------------------
# Structure errors
# ------------------------------------------------------------------

def test_unknown_key_in_a_table(block):
    data = block.data()
    data["budget"] = {"area": 3.0}
    assert_message(block.error(data), "config", "unknown key budget.area")


def test_unknown_top_level_key(block):
    data = block.data()
    data["rounds_limit"] = 3
    assert_message(block.error(data), "config", "unknown key rounds_limit")


def test_unknown_key_in_an_array_of_tables(block):
    data = block.data()
    corner_entry(data, "TT")["foo"] = 1
    assert_message(block.error(data), "config", "unknown key corner.foo")


@pytest.mark.parametrize("key", ["database", "netlist", "top", "lef", "mode"])
def test_missing_required_key(block, key):
    data = block.data()
    del data[key]
    assert_message(block.error(data), "config", f"missing key {key}")


def test_missing_required_key_of_an_entry(block):
    data = block.data()
    del corner_entry(data, "SS")["liberty"]
    assert_message(block.error(data), "config", "missing key corner.liberty")


def test_missing_synchronizer_kind(block):
    data = block.data()
    del data["synchronizer"][0]["kind"]
    assert_message(block.error(data), "config", "missing key synchronizer.kind")


@pytest.mark.parametrize("table, key, value, expected", [
    ("budget", "area_pct", "3", "float"),
    ("budget", "area_pct", True, "float"),
    ("rounds", "batch", 2.5, "integer"),
    ("rounds", "wire_free", 1, "boolean"),
    ("layout", "route_layers", "M2 M7", "list of strings"),
    ("acceptance", "guard_samples", "30", "integer"),
])
def test_wrong_type(block, table, key, value, expected):
    data = block.data()
    data[table] = {key: value}
    assert_message(block.error(data), f"{table}.{key}", f"expected {expected}")


def test_wrong_type_of_a_top_level_key(block):
    data = block.data()
    data["top"] = 7
    assert_message(block.error(data), "top", "expected string")


def test_integer_is_accepted_for_a_float_key(block):
    data = block.data()
    data["layout"] = {"search_radius_um": 12}
    assert block.parse(data).layout.search_radius_um == 12


def test_duplicate_corner_name(block):
    data = block.data()
    data["corner"].append(copy.deepcopy(corner_entry(data, "SS")))
    assert_message(block.error(data), "corner SS", "duplicate name")


def test_duplicate_mode_name(block):
    data = block.data()
    data["mode"].append(copy.deepcopy(data["mode"][0]))
    assert_message(block.error(data), "mode func", "duplicate name")


def test_unknown_corner_role(block):
    data = block.data()
    corner_entry(data, "TT")["role"] = "nominal"
    assert_message(block.error(data), "corner TT", "role nominal is not slow, typical or fast")


def test_unknown_synchronizer_kind(block):
    data = block.data()
    data["synchronizer"][1]["kind"] = "pulse"
    assert_message(block.error(data), "synchronizer 2", "kind pulse is not data or reset")


def test_out_of_range_values(block):
    data = block.data()
    data["budget"] = {"hold_share_area": 1.5}
    assert_message(block.error(data), "budget.hold_share_area", "1.5 is not between 0 and 1")
    data["budget"] = {"area_pct": -1.5}
    assert_message(block.error(data), "budget.area_pct", "-1.5 is negative")
    data["budget"] = {}
    data["rounds"] = {"batch": 0}
    assert_message(block.error(data), "rounds.batch", "0 is below 1")


def test_synchronizer_of_one_stage(block):
    data = block.data()
    data["synchronizer"][0]["stages"] = 1
    assert_message(block.error(data), "synchronizer 1", "stages 1 is below 2")


def test_unknown_key_of_a_synchronizer(block):
    data = block.data()
    data["synchronizer"][0]["clock"] = "core_clk"
    assert_message(block.error(data), "config", "unknown key synchronizer.clock")


def test_table_given_for_an_array_of_tables(block):
    data = block.data()
    data["mode"] = {"name": "func", "sdc": ["sdc/func.sdc"]}
    assert_message(block.error(data), "mode", "expected array of tables")


def test_wrong_type_of_a_list_item(block):
    data = block.data()
    data["protect"] = {"instances": ["u_sync/q_reg", 3]}
    assert_message(block.error(data), "protect.instances", "expected list of strings")


def test_route_layers_need_two_names(block):
    data = block.data()
    data["layout"] = {"route_layers": ["M2", "M3", "M7"]}
    assert_message(block.error(data), "layout.route_layers", "expected lowest and highest layer")


def test_no_mode(block):
    data = block.data()
    data["mode"] = []
    assert_message(block.error(data), "config", "no mode")


def test_syntax_error(tmp_path):
    broken = Block(tmp_path, "syntax.toml")
    with pytest.raises(InputError) as caught:
        config.load_config(broken.path, environ=broken.environ)
    assert caught.value.subject == "config"
    assert caught.value.problem.startswith("TOML syntax")
    assert "\n" not in caught.value.message


def test_missing_configuration_file(tmp_path):
    path = tmp_path / "absent.toml"
    with pytest.raises(InputError) as caught:
        config.load_config(path)
    assert_message(caught.value, str(path), "cannot read")


# ------------------------------------------------------------------
# Variables, globs and files
# ------------------------------------------------------------------

def test_unset_variable(block):
    error = block.error(environ={"PDK_ROOT": "/opt/pdk"})
    assert_message(error, "lef", "$FLOW_HOME is not set")


def test_unset_variable_in_a_corner(block):
    data = block.data()
    corner_entry(data, "SS")["liberty"].append("$PDK_ROOT/asap7/lib/x.lib")
    error = block.error(data, environ={"FLOW_HOME": block.environ["FLOW_HOME"]})
    assert_message(error, "corner SS", "$PDK_ROOT is not set")


def test_liberty_glob_that_matches_nothing(block):
    data = block.data()
    corner_entry(data, "SS")["liberty"].append("lib/*_SSG.lib")
    assert_message(block.error(data), "corner SS", "liberty pattern matches no file")


def test_lef_glob_that_matches_nothing(block):
    data = block.data()
    data["lef"].append("lef/macro_*.lef")
    assert_message(block.error(data), "lef", "pattern matches no file")


def test_missing_database_is_named_as_written(block):
    data = block.data()
    data["database"] = "build/start.odb"
    assert_message(block.error(data), "build/start.odb", "cannot read")


def test_missing_spef_file(block):
    (block.folder / "start/6_final_TT.spef").unlink()
    assert_message(block.error(), "start/6_final_TT.spef", "cannot read")


def test_plain_liberty_path_is_checked_as_a_file(block):
    data = block.data()
    corner_entry(data, "FF")["liberty"].append("lib/absent_FF.lib")
    assert_message(block.error(data), "lib/absent_FF.lib", "cannot read")


def test_missing_file_is_reported_before_the_tolerance(block):
    data = block.data()
    data["acceptance"] = {"tolerance_ps": 0.8}
    data["database"] = "build/start.odb"
    assert_message(block.error(data), "build/start.odb", "cannot read")


def test_missing_file_with_a_variable(block):
    (block.kit / "platforms/asap7/lef/asap7_tech_1x_201209.lef").unlink()
    error = block.error()
    assert error.problem == "cannot read"
    assert error.subject == str(block.kit / "platforms/asap7/lef/asap7_tech_1x_201209.lef")


def test_files_are_checked_in_order(block):
    (block.folder / "start/6_final.v").unlink()
    (block.folder / "start/6_final.odb").unlink()
    assert_message(block.error(), "start/6_final.odb", "cannot read")


def test_file_check_can_be_left_out(block):
    (block.folder / "start/6_final.odb").unlink()
    assert block.parse(check_files=False).database == block.folder / "start/6_final.odb"


def test_check_files_on_a_built_configuration(block):
    loaded = block.parse()
    config.check_files(loaded)
    (block.folder / "sdc/bringup.sdc").unlink()
    with pytest.raises(InputError) as caught:
        config.check_files(loaded)
    assert caught.value.problem == "cannot read"
    assert caught.value.subject.endswith("sdc/bringup.sdc")


# ------------------------------------------------------------------
# Corner roles, tolerance, output and SPEF
# ------------------------------------------------------------------

@pytest.mark.parametrize("corner, role", [("FF", "fast"), ("SS", "slow")])
def test_no_corner_of_a_needed_role(block, corner, role):
    data = block.data()
    corner_entry(data, corner)["role"] = "typical"
    assert_message(block.error(data), "config", f"no corner of role {role}")


def test_no_slow_corner_is_reported_before_no_fast_corner(block):
    data = block.data()
    data["corner"] = [corner_entry(data, "TT")]
    assert_message(block.error(data), "config", "no corner of role slow")


def test_tolerance_over_half_a_picosecond(block):
    data = block.data()
    data["acceptance"] = {"tolerance_ps": 0.8}
    assert_message(block.error(data), "acceptance.tolerance_ps", "0.8 is over 0.5")


def test_output_folder_that_holds_an_input(block):
    data = block.data()
    data["output"] = "start"
    error = block.error(data)
    assert error.subject == "output"
    assert error.problem.startswith("holds the input ")


def test_output_folder_that_holds_the_netlist(block):
    data = block.data()
    (block.folder / "out").mkdir()
    shutil.copy(block.folder / "start/6_final.v", block.folder / "out/6_final.v")
    data["netlist"] = "out/6_final.v"
    data["output"] = "out"
    assert_message(block.error(data), "output", "holds the input netlist")


def test_corner_without_spef(tmp_path):
    partial = Block(tmp_path, "no_spef.toml")
    with pytest.raises(InputError) as caught:
        config.load_config(partial.path, environ=partial.environ)
    assert_message(caught.value, "corner FF", "no spef given")
    assert caught.value.message == "tregaron-eco: error: corner FF: no spef given"


def test_corner_with_an_empty_spef(block):
    data = block.data()
    corner_entry(data, "TT")["spef"] = ""
    assert_message(block.error(data), "corner TT", "no spef given")


def test_no_fast_corner_is_reported_before_a_missing_spef(block):
    data = block.data()
    del corner_entry(data, "SS")["spef"]
    corner_entry(data, "FF")["role"] = "typical"
    assert_message(block.error(data), "config", "no corner of role fast")


def test_missing_file_is_reported_before_a_missing_spef(block):
    data = block.data()
    del corner_entry(data, "FF")["spef"]
    data["netlist"] = "start/absent.v"
    assert_message(block.error(data), "start/absent.v", "cannot read")


# ------------------------------------------------------------------
# Name patterns
# ------------------------------------------------------------------

@pytest.mark.parametrize("pattern, name, expected", [
    ("u_fifo/rd_q_reg", "u_fifo/rd_q_reg", True),
    ("u_fifo/*", "u_fifo/sync/q_reg", True),
    ("u_*.q", "u_fifo.q", True),
    ("u_a/q", "u_a/q[3]", True),
    ("u_a/q*", "u_a/q_reg[1]", True),
    ("u_a/q", "u_a/qq", False),
    ("u_a/q", "u_a/q_reg", False),
    ("u_a/q[3]", "u_a/q[3]", True),
    ("u_a/q[3]", "u_a/q3", False),
    ("u_a/q[3]", "u_a/q[2]", False),
    ("u_?", "u_a", False),
    ("u_config/*", "u_core/x", False),
])
def test_name_matches(pattern, name, expected):
    assert config.name_matches(pattern, name) is expected


def test_master_matches_whole_name():
    patterns = ["HB1xp67_ASAP7_75t_*", "BUFx2_ASAP7_75t_*"]
    assert config.master_matches(patterns, "HB1xp67_ASAP7_75t_R")
    assert config.master_matches(patterns, "BUFx2_ASAP7_75t_SL")
    assert not config.master_matches(patterns, "BUFx24_ASAP7_75t_SL")
    assert not config.master_matches(patterns, "xHB1xp67_ASAP7_75t_R")
    assert not config.master_matches([], "BUFx2_ASAP7_75t_R")


def test_kit_dont_use_patterns(block):
    dont_use = block.parse().cells.dont_use
    assert config.master_matches(dont_use, "HB1xp67_ASAP7_75t_R")
    assert config.master_matches(dont_use, "SDFHx1_ASAP7_75t_R")
    assert config.master_matches(dont_use, "ICGx1_ASAP7_75t_R")
    assert not config.master_matches(dont_use, "NAND2x1_ASAP7_75t_R")


# ------------------------------------------------------------------
# Setup levers
# ------------------------------------------------------------------

def test_buffer_removal_is_off_by_default(block):
    assert block.parse().setup.buffer_removal is False


def test_buffer_removal_can_be_set(block):
    data = block.data()
    data["setup"] = {"buffer_removal": True}
    assert block.parse(data).setup.buffer_removal is True


def test_buffer_removal_must_be_boolean(block):
    data = block.data()
    data["setup"] = {"buffer_removal": "yes"}
    assert_message(block.error(data), "setup.buffer_removal", "expected boolean")


def test_unknown_setup_key(block):
    data = block.data()
    data["setup"] = {"clone": True}
    assert_message(block.error(data), "config", "unknown key setup.clone")


def test_test_block_runs_that_remove_buffers_are_judged_by_a_block_description():
    """A run that may remove start cells is signed off by run_block, which excepts them from frozen placement."""
    folder = ROOT / "tests" / "cases" / "fft"
    runs = [path for path in folder.glob("*.toml") if "database" in tomllib.loads(path.read_text())]
    assert runs, "no run configuration of the FFT engine found"
    described = {(ROOT / tomllib.loads(path.read_text())["tool"]).resolve() for path in folder.glob("eco-check-*.toml")}
    for path in runs:
        data = tomllib.loads(path.read_text())
        if data.get("setup", {}).get("buffer_removal", False):
            assert path.resolve() in described, f"{path.name} sets setup.buffer_removal and no block description runs it"


# ------------------------------------------------------------------
# Deck check
# ------------------------------------------------------------------

def test_deck_check_follows_the_kit_deck_unless_set(block):
    assert block.parse().layout.deck_check is False
    block.create(block.kit / "platforms/asap7/drc/asap7.lydrc")
    block.create(block.kit / "platforms/asap7/KLayout/asap7.lyt")
    loaded = block.parse()
    assert loaded.layout.deck_check is True
    assert loaded.drc_deck == block.kit / "platforms/asap7/drc/asap7.lydrc"
    assert ("klayout_tech", block.kit / "platforms/asap7/KLayout/asap7.lyt") in loaded.input_files()
    data = block.data()
    data["layout"] = {"deck_check": False}
    assert block.parse(data).layout.deck_check is False


def test_deck_check_set_without_its_deck_is_bad_input(block):
    data = block.data()
    data["layout"] = {"deck_check": True}
    error = block.error(data)
    assert "asap7.lydrc" in str(error) and "cannot read" in str(error)
