# ------------------------------------------------------------------
# test_supply_nets.py  Layout worker refuses to release or route supply
# ------------------------------------------------------------------

import os
import subprocess

import pytest

from tregaron_eco.workers import client
from conftest import start

SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}


def supply_wiring(database, folder):
    """Each supply net's type, signal wire and special boxes, read in a fresh session."""
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "supply.tcl"
    script.write_text(f"""
read_db {database}
foreach net [[ord::get_db_block] getNets] {{
    if {{![$net isSpecial] && [$net getSigType] ni {{POWER GROUND}}}} continue
    set boxes {{}}
    foreach swire [$net getSWires] {{
        foreach sbox [$swire getWires] {{
            lappend boxes [list [$sbox isVia] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }}
    }}
    puts "SUPPLY\\t[$net getName]\\t[$net getSigType]\\t[$net isSpecial]\\t[$net getWire]\\t[lsort $boxes]"
}}
""")
    completed = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True,
                               text=True, timeout=300, env=dict(os.environ, TMPDIR=str(folder)))
    assert completed.returncode == 0, completed.stdout[-2000:] + completed.stderr[-2000:]
    found = {}
    for line in completed.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "SUPPLY":
            found[fields[1]] = {"type": fields[2], "special": fields[3] == "1", "wire": fields[4],
                                "boxes": fields[5]}
    return found


def test_supply_nets_are_never_released_or_routed(block, tmp_path):
    # Each request names a supply net, alone or beside a signal net, and must be refused before
    # any wiring is kept, destroyed or routed. The supply nets keep their special wiring and get
    # no signal wire, and the signal net beside them keeps its own.
    before = supply_wiring(block.database, tmp_path / "start")
    assert {name: (item["type"], item["wire"]) for name, item in before.items()} == {
        name: (kind, "NULL") for name, kind in SUPPLY.items()}
    assert all(item["boxes"] for item in before.values())

    requests = [("release", "VSS", {"nets": ["VSS"]}), ("release", "VDD", {"nets": ["_032_", "VDD"]}),
                ("route", "VSS", {"attempt": 1, "nets": ["VSS"]}),
                ("route", "VDD", {"attempt": 2, "nets": ["_032_", "VDD"]})]
    worker = start("layout", "layout", tmp_path, memory_gb=8.0)
    try:
        worker.call("load", block.layout_load(threads=2))
        digests = worker.call("digest")
        for command, name, args in requests:
            with pytest.raises(client.WorkerError) as caught:
                worker.call(command, args)
            assert caught.value.code == "bad_request", caught.value
            assert f"{command}: {name} is a supply net" in caught.value.message, caught.value
        assert worker.call("digest") == digests
        check = worker.call("check_routes", {"nets": ["_032_"]})["nets"]["_032_"]
        assert not check["open"] and not check["markers"], check
        worker.call("write", {"database": str(tmp_path / "after.odb")})
    finally:
        worker.stop()

    assert supply_wiring(tmp_path / "after.odb", tmp_path / "after") == before
