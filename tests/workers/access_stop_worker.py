# ------------------------------------------------------------------
# access_stop_worker.py  Layout worker whose first route stops on a pin
# ------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from tregaron_eco.workers import layout, protocol  # noqa: E402

PIN_VARIABLE = "TREGARON_ACCESS_STOP_PIN"

# The first scratch route ends as the detailed router does on a pin without
# an access point, without running, and every later one runs as usual.
# Held nets are special wiring in the scratch session, so the router itself
# names only pins of the nets being routed.
STOP = r"""
rename eco::run_script eco::run_script_router
set ::access_stop_pin {%s}
proc eco::run_script {folder name lines} {
    if {$name eq "route" && $::access_stop_pin ne {}} {
        set pin $::access_stop_pin
        set ::access_stop_pin {}
        return [list 1 "\[ERROR DRT-1231\] Pin $pin does not have access point"]
    }
    eco::run_script_router $folder $name $lines
}
"""


def main():
    started = layout.Worker.__init__

    def with_stop(worker):
        started(worker)
        worker.tcl.source_text(STOP % os.environ[PIN_VARIABLE])

    layout.Worker.__init__ = with_stop
    protocol.main()


main()
