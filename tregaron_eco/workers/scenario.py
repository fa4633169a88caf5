# ------------------------------------------------------------------
# scenario.py  Scenario worker: one mode timed at one corner
# ------------------------------------------------------------------

import bisect
import gzip
import hashlib
import math
import os
import re
import time

from tregaron_eco.workers import protocol
from tregaron_eco.workers.protocol import Tcl, WorkerError, argument, names_or_all, string_list, tcl_list, tcl_word

PS = 1e12
FF = 1e15
PW = 1e12
NEVER = 1e29

ELECTRICAL_KINDS = ("slew", "capacitance", "fanout")

# ------------------------------------------------------------------
# Tcl queries
# ------------------------------------------------------------------

# Every query returns lines of tab-separated fields, because names in the
# database are not safe inside a Tcl list.
QUERIES = r"""
namespace eval tregaron {}

proc tregaron::object {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} { return $pin }
    set port [get_ports -quiet $name]
    if {$port ne ""} { return [lindex $port 0] }
    return ""
}

# Names go out as the database spells them, which escapes the brackets of
# an instance name, while OpenSTA's get_full_name does not.
proc tregaron::pin_name {pin} {
    if {[$pin is_top_level_port]} { return [get_full_name $pin] }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return [get_full_name $pin] }
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc tregaron::net_name {net} {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} { return [get_full_name $net] }
    return [$db_net getName]
}

proc tregaron::instance_name {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} { return [get_full_name $inst] }
    return [$db_inst getName]
}

proc tregaron::object_name {object} {
    if {[string match *Port* $object]} { return [get_full_name $object] }
    return [tregaron::pin_name $object]
}

proc tregaron::db_names {names} {
    set lines {}
    foreach name $names {
        set pin [sta::find_pin $name]
        lappend lines [expr {$pin eq "NULL" ? $name : [tregaron::pin_name $pin]}]
    }
    join $lines "\n"
}

proc tregaron::objects {names} {
    set found {}
    foreach name $names {
        set object [tregaron::object $name]
        if {$object eq ""} { return -code error "tregaron: no pin or port $name" }
        lappend found $object
    }
    return $found
}

proc tregaron::end_line {end} {
    join [list [$end min_max] [$end check_role] [$end is_path_delay] [tregaron::pin_name [$end pin]] [$end slack] \
              [$end data_arrival_time] [$end data_required_time] \
              [tregaron::object_name [get_property $end startpoint]]] "\t"
}

proc tregaron::path_ends {side names slack_max} {
    set options [list -path_delay $side -group_path_count $sta::group_path_count_max \
                     -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$slack_max ne ""} { lappend options -slack_max $slack_max }
    if {$names ne "all"} {
        if {$names eq {}} { return "" }
        lappend options -to [tregaron::objects $names]
    }
    join [lmap end [find_timing_paths {*}$options] {tregaron::end_line $end}] "\n"
}

# Worst slack at each endpoint from the slacks that the timer keeps at
# its vertex, in seconds. A path search to hundreds of endpoints takes
# seconds at full size, and gives the same figures.
proc tregaron::worst_slacks {names} {
    set unit [sta::time_ui_sta 1.0]
    set lines {}
    foreach name $names {
        set pin [tregaron::object $name]
        if {$pin eq ""} { return -code error "tregaron: no pin or port $name" }
        lappend lines [join [list $name $unit [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
    }
    join $lines "\n"
}

proc tregaron::slew_slack {} {
    sta::max_slew_check_slack
}

proc tregaron::endpoints {} {
    join [lmap pin [sta::endpoints] {tregaron::pin_name $pin}] "\n"
}

proc tregaron::electrical {path} {
    report_check_types -max_slew -max_capacitance -max_fanout -max_count 100000000 -digits 6 -no_line_splits > $path
}

proc tregaron::electrical_nets {path names violators} {
    set options [list -max_slew -max_capacitance -max_fanout -max_count 100000000 -digits 6 -no_line_splits]
    if {$violators} { lappend options -violators }
    close [open $path w]
    foreach name $names {
        set net [get_nets -quiet $name]
        if {$net ne ""} { report_check_types {*}$options -net $net >> $path }
    }
}

proc tregaron::pin_slacks {names} {
    set lines {}
    foreach name $names {
        set pin [tregaron::object $name]
        if {$pin eq ""} { return -code error "tregaron: no pin or port $name" }
        lappend lines [join [list $name [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
    }
    join $lines "\n"
}

# The search starts at the nets' load pins, because get_fanout from a net
# follows only some of its loads.
proc tregaron::net_loads {nets} {
    set objects {}
    foreach name $nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        lappend objects {*}[get_pins -quiet -of_objects $net -filter "direction==input"]
        lappend objects {*}[get_ports -quiet -of_objects $net -filter "direction==output"]
    }
    return $objects
}

proc tregaron::fanout {nets endpoints_only} {
    set objects [tregaron::net_loads $nets]
    if {$objects eq {}} { return "" }
    if {$endpoints_only} {
        set pins [get_fanout -from $objects -endpoints_only -flat]
    } else {
        set pins [get_fanout -from $objects -flat]
    }
    join [lsort -unique [lmap pin $pins {tregaron::pin_name $pin}]] "\n"
}

proc tregaron::fanout_nets {nets} {
    set objects [tregaron::net_loads $nets]
    if {$objects eq {}} { return "" }
    set names {}
    foreach pin [get_fanout -from $objects -flat] {
        set net [$pin net]
        if {$net ne "NULL"} { lappend names [tregaron::net_name $net] }
    }
    join [lsort -unique $names] "\n"
}

# Output nets and data inputs of every cell whose clock pin shares a net
# with a clock pin of the named instances
proc tregaron::clock_neighbours {names} {
    set nets [dict create]
    foreach name $names {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
            if {[get_property $pin clocks] eq ""} continue
            set net [$pin net]
            if {$net ne "NULL"} { dict set nets [tregaron::net_name $net] 1 }
        }
    }
    set lines {}
    set cells [dict create]
    foreach name [dict keys $nets] {
        foreach sink [get_pins -quiet -of_objects [get_nets $name] -filter "direction==input"] {
            dict set cells [tregaron::instance_name [$sink instance]] [$sink instance]
        }
    }
    foreach inst [dict values $cells] {
        foreach pin [get_pins -quiet -of_objects $inst] {
            set direction [get_property $pin direction]
            if {$direction eq "output"} {
                set net [$pin net]
                if {$net ne "NULL"} { lappend lines [join [list net [tregaron::net_name $net]] "\t"] }
            } elseif {$direction eq "input" && [get_property $pin clocks] eq ""} {
                lappend lines [join [list pin [tregaron::pin_name $pin]] "\t"]
            }
        }
    }
    join [lsort -unique $lines] "\n"
}

proc tregaron::net_pins {name} {
    set net [get_nets -quiet $name]
    if {$net eq ""} { return "" }
    set lines {}
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend lines [join [list [tregaron::pin_name $pin] [get_property $pin direction]] "\t"]
    }
    foreach port [get_ports -quiet -of_objects $net] {
        lappend lines [join [list [get_full_name $port] [get_property $port direction]] "\t"]
    }
    join $lines "\n"
}

proc tregaron::leakage {names} {
    set scene [sta::cmd_scene]
    set lines {}
    foreach name $names {
        set inst [sta::find_instance $name]
        if {$inst eq "NULL"} { return -code error "tregaron: no instance $name" }
        lappend lines [join [list $name [lindex [sta::instance_power $inst $scene] 2]] "\t"]
    }
    join $lines "\n"
}

# A script that gives the net's driver back its reduced parasitics, as the
# delay calculator last made them, or nothing when it has none
proc tregaron::reduced_save {name} {
    set net [get_nets -quiet $name]
    if {$net eq ""} { return "" }
    set driver ""
    set loads {}
    # get_pins leaves out the net's top-level ports, whose models and delays must be kept too
    set pins [get_pins -quiet -of_objects $net]
    foreach port [get_ports -quiet -of_objects $net] { lappend pins [sta::get_port_pin $port] }
    foreach pin $pins {
        if {[$pin is_driver]} { set driver $pin } elseif {[$pin is_load]} { lappend loads $pin }
    }
    if {$driver eq ""} { return "" }
    set models {}
    set delays {}
    foreach rise_fall {rise fall} {
        foreach min_max {max min} {
            set model [sta::find_pi_elmore $driver $rise_fall $min_max]
            if {$model eq {}} { return "" }
            lappend models [list $rise_fall $min_max {*}$model]
            foreach load $loads {
                set delay [sta::find_elmore $driver $load $rise_fall $min_max]
                if {$delay eq {}} { return "" }
                lappend delays [list [tregaron::pin_name $load] $rise_fall $min_max $delay]
            }
        }
    }
    list tregaron::reduced_apply [tregaron::pin_name $driver] $models $delays [tregaron::pin_caps $net] $name
}

proc tregaron::pin_caps {net} {
    set scene [sta::cmd_scene]
    list max [$net pin_capacitance $scene max] min [$net pin_capacitance $scene min]
}

# The models hold the loads' pins, so a load that has since taken another
# master moves the far capacitance by its change
proc tregaron::reduced_apply {driver_name models delays {saved_caps {}} {net_name {}}} {
    set driver [sta::find_pin $driver_name]
    set change [dict create max 0.0 min 0.0]
    if {$saved_caps ne {}} {
        set now [tregaron::pin_caps [get_nets $net_name]]
        foreach min_max {max min} {
            dict set change $min_max [expr {[dict get $now $min_max] - [dict get $saved_caps $min_max]}]
        }
    }
    foreach model $models {
        lassign $model rise_fall min_max c2 rpi c1
        set c1 [expr {max($c1 + [dict get $change $min_max], 1e-18)}]
        sta::set_pi_model_cmd $driver $rise_fall $min_max $c2 $rpi $c1
    }
    foreach entry $delays {
        lassign $entry load_name rise_fall min_max delay
        sta::set_elmore_cmd $driver [sta::find_pin $load_name] $rise_fall $min_max $delay
    }
}

# Digest lines of the named instances and ports, or of the whole netlist
proc tregaron::netlist_lines {instances ports} {
    set block [eco::block]
    if {$instances eq "all"} { return [join [eco::netlist_lines] "\n"] }
    set lines {}
    foreach name $instances {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { lappend lines {*}[eco::instance_lines $inst] }
    }
    foreach name $ports {
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL"} { lappend lines [eco::port_line $bterm] }
    }
    join $lines "\n"
}

# Duty of every pin of every cell with Liberty, one line per instance
proc tregaron::duties {} {
    set lines {}
    foreach inst [get_cells *] {
        if {[$inst liberty_cell] eq "NULL"} continue
        set fields [list [tregaron::instance_name $inst]]
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            lappend fields "[$pin port_name] [lindex [get_property $pin activity] 1]"
        }
        $iterator finish
        lappend lines [join $fields "\t"]
    }
    join $lines "\n"
}

proc tregaron::path_lines {endpoint side count} {
    set to [tregaron::objects [list $endpoint]]
    set ends [find_timing_paths -to $to -path_delay $side -group_path_count $count \
                  -endpoint_path_count $count -unique_paths_to_endpoint]
    set scene [sta::cmd_scene]
    set lines {}
    foreach end $ends {
        set launch [get_property $end startpoint_clock]
        set capture [get_property $end endpoint_clock]
        lappend lines [join [list end [$end min_max] [$end check_role] [$end is_path_delay] [$end slack] \
                                 [tregaron::object_name [get_property $end startpoint]] \
                                 [expr {$launch eq "" || $launch eq "NULL" ? "" : [get_name $launch]}] \
                                 [expr {$capture eq "" || $capture eq "NULL" ? "" : [get_name $capture]}] \
                                 [$end data_arrival_time] [$end data_required_time]] "\t"]
        foreach point [get_property $end points] {
            set pin [$point pin]
            set edge [$point edge]
            set rise_fall [expr {$edge eq "^" ? "rise" : "fall"}]
            set slew ""
            foreach vertex [$pin vertices] {
                if {$vertex ne "NULL"} { set slew [$vertex slew $rise_fall $side] }
            }
            set net [$pin net]
            set instance [$pin instance]
            set cell [$instance liberty_cell]
            set load ""
            set fanout ""
            if {$net ne "NULL" && [$pin is_driver]} {
                set load [$net capacitance $scene $side]
                set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
                incr fanout [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
            }
            lappend lines [join [list point [tregaron::pin_name $pin] \
                                     [expr {[$pin is_top_level_port] ? "" : [tregaron::instance_name $instance]}] \
                                     [expr {$cell eq "NULL" ? "" : [$cell name]}] \
                                     [expr {$net eq "NULL" ? "" : [tregaron::net_name $net]}] \
                                     $rise_fall [$point arrival] $slew $load $fanout] "\t"]
        }
    }
    join $lines "\n"
}

# Pins of the targets' fan-in cone whose worst max slack is at most the
# threshold, with the combinational and wire arcs into each of them. Clock
# pins are left out, so a register's output starts the cone. The arcs'
# delays are the delay calculator's, before the SDC's timing derates.
proc tregaron::target_cone {names threshold} {
    set scene [sta::cmd_scene]
    set targets [tregaron::objects $names]
    set kept [dict create]
    foreach pin $targets { dict set kept [tregaron::pin_name $pin] $pin }
    set read 0
    foreach pin [get_fanin -to $targets -flat -trace_arcs timing] {
        incr read
        if {[get_property $pin clocks] ne ""} continue
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack > $threshold} continue
        dict set kept [tregaron::pin_name $pin] $pin
    }
    set lines [list [join [list read $read] "\t"]]
    dict for {name pin} $kept {
        set load ""
        set net [$pin net]
        if {$net ne "NULL" && [$pin is_driver]} { set load [$net capacitance $scene max] }
        lappend lines [join [list pin $name [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
                                 [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $load] "\t"]
        foreach vertex [$pin vertices] {
            if {$vertex eq "NULL"} continue
            set edges [sta::Vertex_in_edge_iterator $vertex]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[sta::Edge_role $edge] ni {combinational wire}} continue
                if {[sta::Edge_is_disabled_loop $edge]} continue
                set from [tregaron::pin_name [sta::Edge_from_pin $edge]]
                if {![dict exists $kept $from]} continue
                lappend lines [join [list arc $from $name [sta::Edge_role $edge] [sta::Edge_sense $edge] \
                                         [sta::edge_property $edge delay_max_rise] \
                                         [sta::edge_property $edge delay_max_fall]] "\t"]
            }
            $edges finish
        }
    }
    join $lines "\n"
}

# Worst max arrival and slack at each target pin for each transition
proc tregaron::target_ends {names} {
    set lines {}
    foreach name $names {
        set pin [tregaron::object $name]
        if {$pin eq ""} { return -code error "tregaron: no pin or port $name" }
        lappend lines [join [list $name [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall] \
                                 [get_property $pin slack_max_rise] [get_property $pin slack_max_fall]] "\t"]
    }
    join $lines "\n"
}

proc tregaron::clock_pins {} {
    set lines {}
    foreach pin [get_pins -hierarchical *] {
        set clocks [get_property $pin clocks]
        if {$clocks ne ""} {
            lappend lines [join [list [tregaron::pin_name $pin] {*}[lmap clock $clocks {get_name $clock}]] "\t"]
        }
    }
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            if {[$source is_top_level_port]} {
                lappend lines [join [list [get_full_name $source] [get_name $clock]] "\t"]
            }
        }
    }
    join $lines "\n"
}

# The SDC's set_load on each output port, min and max, in the command units
proc tregaron::port_loads {} {
    set lines {}
    foreach port [all_outputs] {
        set values [lmap side {min max} {
            sta::capacitance_sta_ui [expr {[sta::port_ext_pin_cap $port $side] + [sta::port_ext_wire_cap $port $side]}]
        }]
        if {[lindex $values 0] > 0 || [lindex $values 1] > 0} {
            lappend lines [join [list [get_full_name $port] {*}$values] "\t"]
        }
    }
    join $lines "\n"
}

# Generated clocks get their period from the first timing update.
proc tregaron::clocks {} {
    report_wns > /dev/null
    set lines {}
    foreach clock [all_clocks] {
        lappend lines [join [list [get_name $clock] [$clock period] [$clock is_generated] [$clock is_virtual] \
                                 {*}[lmap pin [$clock sources] {tregaron::pin_name $pin}]] "\t"]
    }
    join $lines "\n"
}

proc tregaron::pin_clocks {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { return "" }
    join [lmap clock [get_property $pin clocks] {get_name $clock}] "\n"
}

proc tregaron::is_register {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { return 0 }
    foreach arcs [$cell timing_arc_sets] {
        if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} { return 1 }
    }
    return 0
}

# Walks back from a generated clock's source pin through combinational
# cells to the registers that divide it.
proc tregaron::divider {source_name} {
    set pin [tregaron::object $source_name]
    set queue [list $pin]
    set seen [dict create]
    set lines {}
    while {$queue ne {}} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {[$pin is_driver]} {
            set register [tregaron::is_register $inst]
            lappend lines [join [list instance [tregaron::instance_name $inst] $register] "\t"]
            if {$register} continue
            foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
                lappend queue $input
            }
        } else {
            set net [$pin net]
            if {$net eq "NULL"} continue
            lappend lines [join [list net [tregaron::net_name $net]] "\t"]
            foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
                lappend queue $driver
            }
        }
    }
    join $lines "\n"
}
"""

# ------------------------------------------------------------------
# Slack toward a set of endpoints
# ------------------------------------------------------------------

TRANSITIONS = ("rise", "fall")
MARGIN_TOLERANCE_PS = 1e-6

# Arcs shorter than these (ps) give no derate ratio, since the arrivals'
# rounding would swamp it
LEAST_RATIO_DELAY_PS = (1.0, 0.05)


def _arc_pairs(sense, delays):
    """(input transition, output transition, delay) of an arc of the given sense."""
    pairs = []
    for index, output in enumerate(TRANSITIONS):
        delay = delays[index]
        if delay is None:
            continue
        other = TRANSITIONS[1 - index]
        if sense == "positive_unate":
            inputs = (output,)
        elif sense == "negative_unate":
            inputs = (other,)
        else:
            inputs = TRANSITIONS
        pairs += [(item, output, delay) for item in inputs]
    return pairs


def derate_factors(arrivals, arcs):
    """The late derate of cell and wire arcs, as the arrivals show it, by role.

    An edge's delay from the delay calculator has no timing derate, while
    the arrivals have it. A pin reached through one unate arc alone has an
    arrival that is its source's plus the derated delay, so the median
    ratio over such arcs gives each role's factor, 1.0 where none is seen."""
    sources = {}
    for source, target, role, sense, delays in arcs:
        sources.setdefault(target, set()).add(source)
    ratios = {}
    for source, target, role, sense, delays in arcs:
        if len(sources[target]) != 1 or sense not in ("positive_unate", "negative_unate"):
            continue
        least = LEAST_RATIO_DELAY_PS[role == "wire"]
        for before, after, delay in _arc_pairs(sense, delays):
            start, end = arrivals.get(source, {}).get(before), arrivals.get(target, {}).get(after)
            if start is not None and end is not None and delay >= least:
                ratios.setdefault(role == "wire", []).append((end - start) / delay)
    factors = {}
    for wire, values in ratios.items():
        values.sort()
        factors["wire" if wire else "cell"] = values[len(values) // 2]
    return {"cell": factors.get("cell", 1.0), "wire": factors.get("wire", 1.0)}


def restricted_margins(arrivals, arcs, requireds):
    """Each pin's least slack toward one target alone less that target's bound, in ps.

    arrivals maps a pin to its worst max arrival {rise, fall}, arcs holds
    (from, to, sense, [rise delay, fall delay]), and requireds maps each
    target to its required time for each transition less its worst slack
    and window. A pin's margin is the least over the targets of the
    required time carried back to it along the longest arcs, less its own
    arrival. A pin that reaches no target is left out."""
    into = {}
    for source, target, sense, delays in arcs:
        into.setdefault(target, []).append((source, _arc_pairs(sense, delays)))
    outgoing = {}
    for source, target, _, _ in arcs:
        outgoing.setdefault(source, set()).add(target)

    # Required times carried back in reverse topological order. The timer
    # breaks combinational loops, and an arc left in one is never relaxed.
    required = {pin: dict(values) for pin, values in requireds.items()}
    waiting = {pin: len(outgoing.get(pin, ())) for pin in arrivals}
    ready = sorted(pin for pin, count in waiting.items() if count == 0)
    while ready:
        pin = ready.pop()
        own = required.get(pin)
        for source, pairs in into.get(pin, []):
            if own:
                bound = required.setdefault(source, {})
                for before, after, delay in pairs:
                    if after in own:
                        value = own[after] - delay
                        if before not in bound or value < bound[before]:
                            bound[before] = value
            if source in waiting:
                waiting[source] -= 1
                if waiting[source] == 0:
                    ready.append(source)

    margins = {}
    for pin, bound in required.items():
        values = [bound[edge] - arrivals[pin][edge] for edge in bound
                  if arrivals.get(pin, {}).get(edge) is not None]
        if values:
            margins[pin] = min(values)
    return margins


# ------------------------------------------------------------------
# SPEF index
# ------------------------------------------------------------------


# Object kinds of OpenSTA's "not found" warnings and the command that finds each
FINDERS = {"pin": "get_pins", "port": "get_ports", "instance": "get_cells", "net": "get_nets",
           "clock": "get_clocks", "cell": "get_lib_cells"}


def _unmatched_message(path, warning):
    """FILE line N: get_X matches nothing, from an OpenSTA warning."""
    name = os.path.basename(path)
    match = re.search(r"(pin|port|instance|net|clock|cell) '([^']*)' not found", warning)
    if not match:
        return f"{name}: {warning}"
    finder, pattern = FINDERS[match.group(1)], match.group(2)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if pattern in line.split("#", 1)[0]:
                return f"{name} line {number}: {finder} matches nothing"
    return f"{name}: {finder} matches nothing ({pattern})"

class SpefIndex:
    """Byte ranges of every net of a SPEF file, so that single nets can be read again."""

    def __init__(self, path):
        self.path = path
        with open(path, "rb") as stream:
            data = stream.read()
        self.data = data
        first_net = data.find(b"*D_NET")
        if first_net < 0:
            first_net = len(data)

        # The name map, when there is one, and the ports may come in either
        # order before the first net, so each section ends where the next begins.
        marks = {key: data.find(key) for key in (b"*NAME_MAP", b"*PORTS", b"*POWER_NETS", b"*GROUND_NETS")}
        starts = sorted(mark for mark in marks.values() if 0 <= mark < first_net) + [first_net]

        def section(key):
            mark = marks[key]
            return data[mark:starts[starts.index(mark) + 1]] if 0 <= mark < first_net else b""

        self.header = data[:starts[0]]
        self.ports = section(b"*PORTS")
        self.names = {}
        for line in section(b"*NAME_MAP").splitlines()[1:]:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith(b"*"):
                self.names[fields[0]] = fields[1].strip()
        self.nets = {}
        for match in re.finditer(rb"^\*D_NET\s+(\S+)\s+(\S+)", data, re.M):
            end = data.find(b"*END", match.end())
            end = len(data) if end < 0 else end + 4
            key = match.group(1)
            name = self.names.get(key, key).decode("utf-8")
            self.nets[self.unescape(name)] = (match.start(), end, float(match.group(2)))

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")

    def __contains__(self, net):
        return net in self.nets

    def section(self, net):
        start, end, _ = self.nets[net]
        return self.data[start:end]

    def mini(self, nets):
        """A SPEF text holding only the given nets."""
        sections = [self.section(net) for net in nets if net in self.nets]
        used = set()
        for section in sections:
            used.update(re.findall(rb"\*\d+", section))
        mapping = b"".join(key + b" " + self.names[key] + b"\n"
                           for key in sorted(used, key=lambda key: int(key[1:])) if key in self.names)
        name_map = b"*NAME_MAP\n" + mapping + b"\n" if mapping else b""
        return self.header + name_map + self.ports + b"\n".join(sections) + b"\n"

    def rc(self, net):
        """Total capacitance (pF as written) and the sum of the resistors of one net."""
        section = self.section(net)
        total = self.nets[net][2]
        resistance = 0.0
        in_res = False
        for line in section.splitlines():
            if line.startswith(b"*RES"):
                in_res = True
                continue
            if line.startswith(b"*"):
                in_res = False
                continue
            if in_res:
                fields = line.split()
                if len(fields) >= 4:
                    resistance += float(fields[3])
        return total, resistance

    def units(self):
        """Scale factors of the file's capacitance and resistance to fF and kohm."""
        cap = re.search(rb"\*C_UNIT\s+(\S+)\s+(\S+)", self.header)
        res = re.search(rb"\*R_UNIT\s+(\S+)\s+(\S+)", self.header)
        cap_scale = {b"PF": 1e3, b"FF": 1.0, b"NF": 1e6}.get(cap.group(2).upper(), 1e3) * float(cap.group(1)) \
            if cap else 1e3
        res_scale = {b"OHM": 1e-3, b"KOHM": 1.0}.get(res.group(2).upper(), 1e-3) * float(res.group(1)) \
            if res else 1e-3
        return cap_scale, res_scale


# ------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------

def _read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as stream:
        return stream.read()


_BRACES = re.compile(r"[{}]")


def _group_end(text, start):
    """Index just after the brace group that opens at or after start."""
    depth = 0
    for match in _BRACES.finditer(text, text.index("{", start)):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced Liberty group")


def _groups(text, keyword):
    """Name and body of every group of the given keyword at any depth of text."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % re.escape(keyword), text):
        end = _group_end(text, match.start())
        found.append((match.group(1).strip(), text[match.end():end - 1]))
    return found


def _numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def _interpolate(axis, value):
    """Segment index and fraction along it, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    span = axis[index + 1] - axis[index]
    return index, (value - axis[index]) / span if span else 0.0


class LibertyTable:
    """One NLDM table with its template's axes, looked up as OpenSTA does."""

    def __init__(self, body, variables):
        self.axes = {}
        for number in (1, 2):
            match = re.search(r"index_%d\s*\(\s*\"([^\"]*)\"" % number, body)
            if match:
                self.axes[variables.get(number, "input_net_transition")] = _numbers(match.group(1))
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        rows = re.findall(r"\"([^\"]*)\"", values.group(1)) if values else []
        self.values = [_numbers(row) for row in rows]
        self.order = [variables.get(number) for number in (1, 2) if variables.get(number) in self.axes]
        if not self.order:
            self.order = list(self.axes)

    def value(self, slew, load):
        point = {"input_net_transition": slew, "input_transition_time": slew,
                 "total_output_net_capacitance": load}
        if len(self.order) == 1:
            axis = self.axes[self.order[0]]
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            index, fraction = _interpolate(axis, point.get(self.order[0], 0.0))
            if len(row) == 1:
                return row[0]
            return row[index] + fraction * (row[index + 1] - row[index])
        first, second = (self.axes[name] for name in self.order)
        i, u = _interpolate(first, point.get(self.order[0], 0.0))
        j, v = _interpolate(second, point.get(self.order[1], 0.0))
        table = self.values
        i1 = min(i + 1, len(first) - 1)
        j1 = min(j + 1, len(second) - 1)
        return ((1 - u) * (1 - v) * table[i][j] + u * (1 - v) * table[i1][j]
                + (1 - u) * v * table[i][j1] + u * v * table[i1][j1])


class LibertyCells:
    """Delay tables of the cells in a corner's Liberty files, read when first asked for."""

    def __init__(self, files):
        self.files = list(files)
        self.where = None
        self.cache = {}
        self.powers = {}
        self.texts = {}
        self.templates = {}

    def _text(self, path):
        """A Liberty file's text and its table templates, read once."""
        if path not in self.texts:
            text = _read_text(path)
            templates = {}
            header = text[:text.find("cell", text.find("lu_table_template")) if "lu_table_template" in text else 0]
            for name, body in _groups(header, "lu_table_template"):
                variables = {}
                for number in (1, 2):
                    match = re.search(r"variable_%d\s*:\s*(\w+)" % number, body)
                    if match:
                        variables[number] = match.group(1)
                templates[name] = variables
            self.texts[path] = text
            self.templates[path] = templates
        return self.texts[path], self.templates[path]

    def _index(self):
        self.where = {}
        for path in self.files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rb") as stream:
                data = stream.read()
            start = data.find(b"cell (")
            while start >= 0:
                if start == 0 or data[start - 1] in b" \t\n":
                    end = data.find(b")", start)
                    name = data[start + 6:end].strip().strip(b'"').decode("utf-8")
                    self.where.setdefault(name, path)
                start = data.find(b"cell (", start + 6)

    def arcs(self, master, source, target):
        key = (master, source, target)
        if key in self.cache:
            return self.cache[key]
        if self.where is None:
            self._index()
        if master not in self.where:
            raise WorkerError("not_found", f"no Liberty cell {master} at this corner")
        text, templates = self._text(self.where[master])
        start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(master), text)
        cell = text[start.end():_group_end(text, start.start()) - 1]
        pins = [body for name, body in _groups(cell, "pin") if name == target]
        if not pins:
            raise WorkerError("not_found", f"{master} has no pin {target}")
        tables = {"cell_rise": [], "cell_fall": [], "rise_transition": [], "fall_transition": []}
        for _, timing in _groups(pins[0], "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            if not related or related.group(1).strip() != source:
                continue
            for kind in tables:
                for template, body in _groups(timing, kind):
                    tables[kind].append(LibertyTable(body, templates.get(template, {})))
        if not tables["cell_rise"] and not tables["cell_fall"]:
            raise WorkerError("not_found", f"{master} has no arc from {source} to {target}")
        self.cache[key] = tables
        return tables

    def delay(self, master, source, target, slew, load):
        tables = self.arcs(master, source, target)
        result = {}
        for edge in ("rise", "fall"):
            delays = [table.value(slew, load) for table in tables[f"cell_{edge}"]]
            slews = [table.value(slew, load) for table in tables[f"{edge}_transition"]]
            result[edge] = {"delay": max(delays) if delays else None, "slew": max(slews) if slews else None}
        return result

    def power(self, master):
        """Leakage groups and pin functions of a cell, read with every other cell of its file."""
        if master not in self.powers:
            if self.where is None:
                self._index()
            if master not in self.where:
                raise WorkerError("not_found", f"no Liberty cell {master} at this corner")
            path = self.where[master]
            text = _read_text(path)
            scale = _power_scale(text)
            for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
                name = match.group(1).strip()
                if self.where.get(name) == path and name not in self.powers:
                    try:
                        self.powers[name] = CellPower(text[match.end():_group_end(text, match.start()) - 1], scale)
                    except ValueError as failure:
                        self.powers[name] = failure
        found = self.powers.get(master)
        if found is None:
            raise WorkerError("not_found", f"no Liberty cell {master} at this corner")
        if isinstance(found, ValueError):
            raise WorkerError("tool", f"Liberty cell {master}: {found}")
        return found


# ------------------------------------------------------------------
# Liberty leakage
# ------------------------------------------------------------------

_POWER_UNITS = {"pw": 1.0, "nw": 1e3, "uw": 1e6, "mw": 1e9, "w": 1e12}


def _power_scale(text):
    """Factor from the library's leakage_power_unit to pW."""
    match = re.search(r"leakage_power_unit\s*:\s*\"?\s*(\d*\.?\d*)\s*([a-zA-Z]+)", text)
    if not match:
        return 1.0
    return float(match.group(1) or 1.0) * _POWER_UNITS.get(match.group(2).lower(), 1.0)


_TOKENS = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    """A Liberty boolean function as nested tuples: var, const, not, and, or, xor."""
    tokens = []
    for match in _TOKENS.finditer(text.strip()):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("var", name))
        elif constant:
            tokens.append(("const", constant == "1"))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position == len(tokens):
            raise ValueError(f"function {text!r} ends early")
        position += 1
        return tokens[position - 1]

    def starts_operand(token):
        return token is not None and (token[0] in ("var", "const") or token[1] in ("(", "!"))

    def primary():
        token = take()
        if token[0] in ("var", "const"):
            node = token
        elif token[1] == "!":
            node = ("not", primary())
        elif token[1] == "(":
            node = either()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        else:
            raise ValueError(f"unexpected {token[1]!r} in function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, primary())
            elif starts_operand(token):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = product()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text!r}")
    return tree


def _variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            _variables(child, found)
    return found


def _evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not _evaluate(tree[1], values)
    left, right = _evaluate(tree[1], values), _evaluate(tree[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


def condition_duty(tree, duties):
    """Probability that a condition holds, each pin high for its duty and independent of the others."""
    names = sorted(_variables(tree, set()))
    total = 0.0
    for state in range(1 << len(names)):
        values, weight = {}, 1.0
        for index, name in enumerate(names):
            high = bool(state >> index & 1)
            values[name] = high
            duty = min(max(duties.get(name, 0.0), 0.0), 1.0)
            weight *= duty if high else 1.0 - duty
        if weight and _evaluate(tree, values):
            total += weight
    return total


class CellPower:
    """Leakage of one Liberty cell, weighed from pin duties the way the timer weighs it."""

    def __init__(self, text, scale):
        match = re.search(r"\bcell_leakage_power\s*:\s*([-+0-9.eE]+)", text)
        self.cell_leakage = float(match.group(1)) * scale if match else None
        # Output functions give the duties of an inserted cell's outputs, so
        # one that does not parse is left out rather than failing the cell.
        self.functions = {}
        for name, body in _groups(text, "pin"):
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            if function and re.search(r"\bdirection\s*:\s*output", body):
                try:
                    self.functions[name] = parse_function(function.group(1))
                except ValueError:
                    continue
        self.conditional = []
        self.unconditional = []
        for _, body in _groups(text, "leakage_power"):
            value = re.search(r"\bvalue\s*:\s*([-+0-9.eE]+)", body)
            if not value:
                continue
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", body)
            if when:
                self.conditional.append((float(value.group(1)) * scale, parse_function(when.group(1))))
            else:
                self.unconditional.append(float(value.group(1)) * scale)

    def leakage(self, duties):
        """Leakage in pW for the given duty of each pin.

        OpenSTA weighs every conditional group (ground groups too) by the
        duty of its condition, and spreads cell_leakage_power over the duty
        that the groups of nonzero value leave uncovered. Unconditional
        groups count only when no group has a condition.
        """
        result = 0.0
        covered = 0.0
        for value, tree in self.conditional:
            duty = condition_duty(tree, duties)
            result += value * duty
            if value > 0.0:
                covered += duty
        if not self.conditional:
            result = sum(self.unconditional)
        if self.cell_leakage is not None:
            result += self.cell_leakage * (1.0 - covered)
        return result


# ------------------------------------------------------------------
# Worker
# ------------------------------------------------------------------

def plain(name):
    """A net or pin name without the database's escapes, the key of every parasitics table."""
    return name.replace("\\", "")


def _float(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < NEVER else None


def kind_of(min_max, role, path_delay):
    if min_max == "max":
        if path_delay == "1":
            return "max_delay"
        return "recovery" if "recovery" in role else "setup"
    if path_delay == "1":
        return "min_delay"
    return "removal" if "removal" in role else "hold"


def parse_electrical(text):
    """Pins of a report_check_types listing of slew, capacitance and fanout checks."""
    found = {}
    section = None
    headings = {"max slew": "slew", "max capacitance": "capacitance", "max fanout": "fanout"}
    for line in text.splitlines():
        stripped = line.strip()
        if stripped in headings:
            section = headings[stripped]
            continue
        if section is None or not stripped or stripped.startswith(("Pin ", "---")):
            continue
        fields = stripped.split()
        if len(fields) < 4 or fields[-1] not in ("(VIOLATED)", "(MET)"):
            continue
        pin, limit, value = fields[0], _float(fields[1]), _float(fields[2])
        if limit is None or value is None:
            continue
        found.setdefault(pin, {})[section] = [value, limit]
    return found


class Trial:
    def __init__(self, undoable=False):
        self.undoable = undoable
        self.undo = []
        self.nets = set()
        self.rewired = set()
        self.estimates = {}
        self.saved = {}
        self.area = 0.0
        self.leakage = 0.0
        self.swapped = set()
        self.rewiring = False


class Worker:
    def __init__(self):
        import openroad

        self.openroad = openroad
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)
        self.tcl = Tcl(self.design, os.environ.get(protocol.LOG_VARIABLE))
        self.tcl.source_text(QUERIES)
        eco = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tcl", "eco.tcl")
        self.tcl.run(f"source {tcl_word(eco)}")
        # Only the layout worker and replay give wiring back, so the pins
        # that edits note for it would be wasted work on every trial here.
        self.tcl.run("set eco::note_pins 0")
        self.tcl.run("set eco::replay 0")
        self.loaded = False
        self.spef = None
        self.estimates = {}
        self.trial = None
        self.clock_pins = set()
        self.duties = None
        self.power_stale = False
        self.net_count = 0
        self.netlist = None
        self.ordered = []
        self.digest_value = None
        self.touched = set()
        self.reduced = {}
        self.timing = {}
        self.cones = {}
        self.endpoint_pins = None
        self.temporary = os.path.join(os.environ.get("TMPDIR", "/tmp"), f"tregaron_scenario_{os.getpid()}")

    def version(self):
        return self.openroad.openroad_version()

    def handlers(self):
        return {"load": self.load, "read_spef": self.read_spef, "violations": self.violations,
                "slacks": self.slacks, "pin_slacks": self.pin_slacks, "paths": self.paths,
                "electrical": self.electrical, "clock_network": self.clock_network, "leakage": self.leakage,
                "net_rc": self.net_rc, "cell_delay": self.cell_delay, "cell_delays": self.cell_delays,
                "target_slacks": self.target_slacks, "trial": self.start_trial,
                "guarded_slacks": self.guarded_slacks, "undo": self.undo, "commit": self.commit, "apply": self.apply, "digest": self.digest}

    def require_loaded(self):
        if not self.loaded:
            raise WorkerError("state", "no design is loaded")

    def scratch(self, suffix):
        return f"{self.temporary}.{suffix}"

    def _lap(self, label, started):
        now = time.monotonic()
        self.timing[label] = self.timing.get(label, 0.0) + now - started
        return now

    # ------------------------------------------------------------------
    # Load
    # ------------------------------------------------------------------

    def load(self, args):
        if self.loaded:
            raise WorkerError("state", "a design is loaded already")
        database = argument(args, "database", "string")
        liberty = string_list(args, "liberty")
        # A glob can reach one library twice through a link.
        unique = {}
        for path in liberty:
            unique.setdefault(os.path.realpath(path), path)
        liberty = list(unique.values())
        sdc = string_list(args, "sdc")
        spef = argument(args, "spef", "string")
        mode = argument(args, "mode", "string")
        corner = argument(args, "corner", "string")
        threads = argument(args, "threads", "integer", default=1, required=False)
        lef = string_list(args, "lef", required=False, default=[])
        role = argument(args, "role", "string", default="", required=False)
        for path in [database, spef, *liberty, *sdc, *lef]:
            if not os.path.isfile(path) or not os.access(path, os.R_OK):
                raise WorkerError("bad_input", f"{path}: cannot read")

        # design and libraries
        self.tcl.checked(f"read_db {tcl_word(database)}", "bad_input", f"{database}: cannot read")
        self.tcl.run(f"set_thread_count {int(threads)}")
        self.tcl.checked(f"eco::read_libraries {{{tcl_list(lef)}}}", "bad_input", "lef: cannot read")
        self.tcl.run("suppress_message STA 1212")
        for path in liberty:
            self.tcl.checked(f"read_liberty {tcl_word(path)}", "bad_input", f"{path}: cannot read")
        missing = self.tcl.run(r"""
            set missing {}
            foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
                set type [[[ord::get_db] findMaster $master] getType]
                if {$type in $eco::physical_types || [string match ENDCAP* $type]} continue
                if {[sta::find_liberty_cell $master] eq "NULL"} { lappend missing $master }
            }
            join $missing "\n"
        """)
        if missing:
            first = missing.splitlines()[0]
            raise WorkerError("bad_input", f"corner {corner}: no Liberty for master {first}",
                              {"masters": missing.splitlines()})

        self.liberty = LibertyCells(liberty)

        # parasitics
        annotation = self._read_spef(spef)
        if annotation["unknown"] or annotation["unannotated"]:
            problem = (f"spef names {len(annotation['unknown'])} nets the database lacks "
                       f"(first: {annotation['unknown'][0]})" if annotation["unknown"] else
                       f"spef leaves out {len(annotation['unannotated'])} routed nets "
                       f"(first: {annotation['unannotated'][0]})")
            raise WorkerError("bad_input", f"corner {corner}: {problem}", annotation)

        # constraints
        self.tcl.run("set ::clock_tree_built 1")
        for name, value in (("SIGNOFF_MODE", mode), ("SIGNOFF_CORNER", corner), ("SIGNOFF_ROLE", role)):
            self.tcl.run(f"set ::{name} {tcl_word(value)}; set ::env({name}) {tcl_word(value)}")
        for path in sdc:
            mark = self.tcl.log_mark()
            folder = os.path.dirname(os.path.abspath(path))
            code, message = self.tcl.attempt(f"set tregaron_cwd [pwd]; cd {tcl_word(folder)}; "
                                             f"set tregaron_code [catch {{source {tcl_word(os.path.abspath(path))}}} "
                                             f"tregaron_message tregaron_options]; cd $tregaron_cwd; "
                                             f"if {{$tregaron_code}} {{return -options $tregaron_options "
                                             f"$tregaron_message}}")
            if code:
                line = re.search(r'\(file "[^"]*" line (\d+)\)', self.tcl.run("set ::errorInfo"))
                where = f"{os.path.basename(path)} line {line.group(1)}" if line else os.path.basename(path)
                raise WorkerError("bad_input", f"mode {mode}: {where}: {message}")
            unmatched = [line for line in self.tcl.log_since(mark)
                         if "[WARNING STA" in line and ("not found" in line or "matches nothing" in line)]
            if unmatched:
                raise WorkerError("bad_input", f"mode {mode}: {_unmatched_message(path, unmatched[0])}",
                                  {"warnings": unmatched})
        self.tcl.run("foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }")
        self.tcl.run("set ::sta_recovery_removal_checks_enabled 1")
        self.tcl.run("set_cmd_units -time ps -capacitance fF -resistance kOhm")

        self.loaded = True
        self.clock_pins = self._clock_pins()
        counts = self.tcl.run("list [llength [[ord::get_db_block] getInsts]] [llength [[ord::get_db_block] getNets]]"
                              " [llength [sta::endpoints]]").split()
        self.net_count = int(counts[1])
        return {"instances": int(counts[0]), "nets": int(counts[1]), "endpoints": int(counts[2]),
                "clocks": self._clocks(), "annotated": annotation["annotated"], "port_loads": self._port_loads()}

    def _port_loads(self):
        loads = {}
        for line in self.tcl.run("tregaron::port_loads").splitlines():
            name, low, high = line.split("\t")
            loads[plain(name)] = [float(low), float(high)]
        return loads

    def _read_spef(self, path):
        mark = self.tcl.log_mark()
        self.tcl.checked(f"read_spef {tcl_word(path)}", "bad_input", f"{path}: cannot read")
        warnings = [line for line in self.tcl.log_since(mark) if "[WARNING" in line]
        unknown = []
        for line in warnings:
            match = re.search(r"(?:net|pin|instance) (\S+) not found", line)
            if match:
                unknown.append(match.group(1).strip("'\"."))
        self.spef = SpefIndex(path)
        self.estimates = {}
        report = self.scratch("annotation")
        self.tcl.run(f"report_parasitic_annotation -report_unannotated > {tcl_word(report)}")
        with open(report) as stream:
            text = stream.read()
        os.remove(report)
        drivers = []
        for line in text.splitlines():
            if line.startswith(" ") and line.strip():
                drivers.append(line.strip())
        unannotated = []
        if drivers:
            nets = self.tcl.run(r"""
                set lines {}
                foreach name {%s} {
                    set pin [sta::find_pin $name]
                    if {$pin eq "NULL"} continue
                    set net [$pin net]
                    if {$net eq "NULL"} continue
                    set count [llength [get_pins -quiet -of_objects $net]]
                    incr count [llength [get_ports -quiet -of_objects $net]]
                    if {$count >= 2} { lappend lines [tregaron::net_name $net] }
                }
                join [lsort -unique $lines] "\n"
            """ % tcl_list(drivers))
            unannotated = nets.splitlines()
        return {"annotated": len(self.spef.nets), "unknown": sorted(set(unknown)), "unannotated": unannotated}

    def read_spef(self, args):
        self.require_loaded()
        if self.trial:
            raise WorkerError("state", "a trial is open")
        path = argument(args, "spef", "string")
        if not os.path.isfile(path):
            raise WorkerError("not_found", f"{path}: no such file")
        self._clear_estimates()
        annotation = self._read_spef(path)
        if annotation["unknown"] or annotation["unannotated"]:
            raise WorkerError("tool", f"{path}: {len(annotation['unknown'])} unknown and "
                                      f"{len(annotation['unannotated'])} unannotated nets", annotation)
        return annotation

    def _clear_estimates(self):
        # A driver's pi model outlives a new SPEF, so every estimated net is
        # cut from its driver and joined again, which drops the model.
        for net in sorted(set(self.estimates) | set(self.reduced)):
            self.tcl.run(r"""
                set net [get_nets -quiet %s]
                if {$net ne ""} {
                    set net [sta::sta_to_db_net $net]
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} { $iterm disconnect; $iterm connect $net }
                    }
                }
            """ % tcl_word(net))
        self.estimates = {}
        self.reduced = {}

    # ------------------------------------------------------------------
    # Timing
    # ------------------------------------------------------------------

    def _ends(self, side, names, slack_max=""):
        text = self.tcl.run(f"tregaron::path_ends {side} {names if names == 'all' else '{' + tcl_list(names) + '}'} "
                            f"{{{slack_max}}}")
        ends = []
        for line in text.splitlines():
            fields = line.split("\t")
            if len(fields) != 8:
                continue
            min_max, role, path_delay, pin, slack, arrival, required, start = fields
            slack = _float(slack)
            if slack is None:
                continue
            ends.append({"kind": kind_of(min_max, role, path_delay), "pin": pin, "slack": slack * PS,
                         "arrival": (_float(arrival) or 0.0) * PS, "required": (_float(required) or 0.0) * PS,
                         "startpoint": start, "side": min_max})
        return ends

    def _worst(self, ends):
        worst = {}
        for end in ends:
            key = end["pin"]
            if key not in worst or end["slack"] < worst[key]["slack"]:
                worst[key] = end
        return worst

    def _electrical(self):
        report = self.scratch("electrical")
        self.tcl.run(f"tregaron::electrical {tcl_word(report)}")
        return self._read_electrical(report)

    def _electrical_nets(self, nets, violators=False):
        """Checks of the pins of the nets, or only those over a limit."""
        report = self.scratch("electrical")
        self.tcl.run(f"tregaron::electrical_nets {tcl_word(report)} {{{tcl_list(nets)}}} {int(violators)}")
        return self._read_electrical(report)

    def _read_electrical(self, report):
        with open(report) as stream:
            text = stream.read()
        os.remove(report)
        found = parse_electrical(text)
        names = list(found)
        if not names:
            return found
        spelled = self.tcl.run(f"tregaron::db_names {{{tcl_list(names)}}}").splitlines()
        return {new: found[old] for old, new in zip(names, spelled)}

    def violations(self, args):
        self.require_loaded()
        found = []
        for side in ("max", "min"):
            worst = {}
            for end in self._ends(side, "all", "0"):
                if end["slack"] >= 0:
                    continue
                key = (end["pin"], end["kind"])
                if key not in worst or end["slack"] < worst[key]["slack"]:
                    worst[key] = end
            for (pin, kind), end in sorted(worst.items()):
                found.append({"kind": kind, "pin": pin, "value": end["arrival"], "limit": end["required"],
                              "slack": end["slack"], "startpoint": end["startpoint"]})
        for pin, checks in sorted(self._electrical().items()):
            for kind in ELECTRICAL_KINDS:
                if kind in checks:
                    value, limit = checks[kind]
                    if value > limit:
                        found.append({"kind": kind, "pin": pin, "value": value, "limit": limit,
                                      "excess": value - limit, "startpoint": None})
        return {"violations": found}

    def _slacks(self, names):
        result = {}
        if names is None:
            for pin in self.tcl.run("tregaron::endpoints").splitlines():
                result[pin] = {"max": None, "min": None}
        else:
            for pin in names:
                result[pin] = {"max": None, "min": None}
        query = "all" if names is None else names
        for side in ("max", "min"):
            for pin, end in self._worst(self._ends(side, query)).items():
                result.setdefault(pin, {"max": None, "min": None})[side] = [end["slack"], end["kind"]]
        return result

    def _trial_slacks(self, names):
        """Worst max and min slack of each endpoint, as _slacks gives them, without the check's kind."""
        result = {}
        if not names:
            return result
        for line in self.tcl.run(f"tregaron::worst_slacks {{{tcl_list(names)}}}").splitlines():
            pin, unit, worst_max, worst_min = line.split("\t")
            # The timer holds its unit scale in single precision (1 ps reads
            # as 9.99999996e-13 s), which moved every slack over 250 ps by a
            # few 1e-6 ps against pin_slacks. Liberty time units are powers
            # of ten, so the scale is rounded to one.
            scale = 10.0 ** round(math.log10(float(unit) * PS))
            entry = {}
            for side, text in (("max", worst_max), ("min", worst_min)):
                value = _float(text)
                entry[side] = None if value is None or abs(value) >= NEVER else [value * scale, ""]
            result[pin] = entry
        return result

    def slacks(self, args):
        self.require_loaded()
        return {"slacks": self._slacks(names_or_all(args, "pins"))}

    def pin_slacks(self, args):
        self.require_loaded()
        pins = string_list(args, "pins")
        result = {}
        if pins:
            text = self.tcl.run(f"tregaron::pin_slacks {{{tcl_list(pins)}}}")
            for line in text.splitlines():
                name, worst_max, worst_min = line.split("\t")
                result[name] = {"max": _float(worst_max), "min": _float(worst_min)}
        return {"pins": result}

    def paths(self, args):
        self.require_loaded()
        endpoint = argument(args, "endpoint", "string")
        side = argument(args, "side", "string")
        count = argument(args, "count", "integer", default=1, required=False)
        if side not in ("max", "min"):
            raise WorkerError("bad_request", "side must be max or min")
        text = self.tcl.run(f"tregaron::path_lines {tcl_word(endpoint)} {side} {max(1, count)}")
        found = []
        for line in text.splitlines():
            fields = line.split("\t")
            if fields[0] == "end":
                _, min_max, role, path_delay, slack, start, launch, capture, arrival, required = fields
                found.append({"startpoint": start, "endpoint": endpoint, "kind": kind_of(min_max, role, path_delay),
                              "slack": (_float(slack) or 0.0) * PS, "clocks": {"launch": launch or None,
                                                                             "capture": capture or None},
                              "exception": "path_delay" if path_delay == "1" else None,
                              "arrival": (_float(arrival) or 0.0) * PS, "required": (_float(required) or 0.0) * PS,
                              "stages": []})
            elif fields[0] == "point" and found:
                _, pin, instance, master, net, edge, arrival, slew, load, fanout = fields
                stages = found[-1]["stages"]
                arrival_ps = (_float(arrival) or 0.0) * PS
                delay = arrival_ps - stages[-1]["arrival"] if stages else 0.0
                stages.append({"pin": pin, "instance": instance or None, "master": master or None,
                               "net": net or None, "edge": edge, "arrival": arrival_ps, "delay": delay,
                               "slew": None if slew == "" else (_float(slew) or 0.0) * PS,
                               "load": None if load == "" else (_float(load) or 0.0) * FF,
                               "fanout": None if fanout == "" else int(fanout),
                               "clock": pin in self.clock_pins})
        # Each path group gives its own paths, so the worst check comes first
        # only once they are ordered by slack.
        found.sort(key=lambda path: path["slack"])
        return {"paths": found}

    def target_slacks(self, args):
        self.require_loaded()
        endpoints = string_list(args, "endpoints")
        window = argument(args, "window", "object")
        if not endpoints:
            raise WorkerError("bad_request", "endpoints must not be empty")
        scale = self._time_scale()

        # Each target's bound: its worst slack plus its window
        worst, shifted, bound = {}, {}, {}
        for line in self.tcl.run(f"tregaron::target_ends {{{tcl_list(endpoints)}}}").splitlines():
            name, arrival_rise, arrival_fall, slack_rise, slack_fall = line.split("\t")
            slacks = {edge: _float(text) for edge, text in zip(TRANSITIONS, (slack_rise, slack_fall))}
            arrivals = {edge: _float(text) for edge, text in zip(TRANSITIONS, (arrival_rise, arrival_fall))}
            known = [value * scale for value in slacks.values() if value is not None]
            if not known:
                continue
            worst[name] = min(known)
            room = float(window.get(name, 0.0))
            bound[name] = worst[name] + room
            shifted[name] = {edge: (arrivals[edge] + slacks[edge]) * scale - bound[name] for edge in TRANSITIONS
                             if arrivals[edge] is not None and slacks[edge] is not None}
        if not bound:
            return {"pins": {}, "arcs": [], "worst": {}, "read": 0}

        # The cone, with the arrivals, slews, loads and arcs of its near pins
        threshold = (max(bound.values()) + MARGIN_TOLERANCE_PS) / scale
        text = self.tcl.run(f"tregaron::target_cone {{{tcl_list(sorted(bound))}}} {threshold!r}")
        arrivals, details, arcs, read = {}, {}, [], 0
        for line in text.splitlines():
            fields = line.split("\t")
            if fields[0] == "read":
                read = int(fields[1])
            elif fields[0] == "pin":
                _, name, arrival_rise, arrival_fall, slew_rise, slew_fall, load = fields
                arrivals[name] = {edge: None if _float(text) is None else _float(text) * scale
                                  for edge, text in zip(TRANSITIONS, (arrival_rise, arrival_fall))}
                details[name] = {"slew": [None if _float(text) is None else _float(text) * scale
                                          for text in (slew_rise, slew_fall)],
                                 "load": None if load == "" else (_float(load) or 0.0) * FF}
            elif fields[0] == "arc":
                _, source, target, role, sense, rise, fall = fields
                delays = [None if _float(text) is None else _float(text) * scale for text in (rise, fall)]
                arcs.append((source, target, role, sense, delays))
        factors = derate_factors(arrivals, arcs)
        arcs = [(source, target, sense, [None if delay is None else delay * factors["wire" if role == "wire" else "cell"]
                                         for delay in delays])
                for source, target, role, sense, delays in arcs]
        margins = restricted_margins(arrivals, arcs, {name: shifted[name] for name in shifted if name in arrivals})

        # Slack toward the targets, for the record
        plain_required = {name: {edge: value + bound[name] for edge, value in values.items()}
                          for name, values in shifted.items() if name in arrivals}
        slacks = restricted_margins(arrivals, arcs, plain_required)
        near = {name for name, value in margins.items() if value <= MARGIN_TOLERANCE_PS}
        pins = {name: dict(details[name], margin=margins[name], slack=slacks.get(name)) for name in sorted(near)}
        pairs = sorted({(source, target) for source, target, _, _ in arcs if source in near and target in near})
        return {"pins": pins, "arcs": [list(pair) for pair in pairs], "worst": worst, "read": read,
                "derates": factors}

    def _time_scale(self):
        """Picoseconds in one of the timer's time units."""
        unit = float(self.tcl.run("sta::time_ui_sta 1.0"))
        return 10.0 ** round(math.log10(unit * PS))

    def electrical(self, args):
        self.require_loaded()
        pins = string_list(args, "pins")
        return {"pins": self._electrical_of(pins)}

    def _nets_of_pins(self, pins):
        text = self.tcl.run(r"""
            set lines {}
            foreach name {%s} {
                set object [tregaron::object $name]
                if {$object eq ""} { return -code error "tregaron: no pin or port $name" }
                if {[string match *Port* $object]} {
                    set net [get_nets -quiet -of_objects $object]
                    lappend lines [join [list $name [expr {$net eq "" ? "" : [tregaron::net_name $net]}]] "\t"]
                } else {
                    set net [$object net]
                    lappend lines [join [list $name [expr {$net eq "NULL" ? "" : [tregaron::net_name $net]}]] "\t"]
                }
            }
            join $lines "\n"
        """ % tcl_list(pins))
        nets = {}
        for line in text.splitlines():
            pin, net = line.split("\t")
            nets[pin] = net
        return nets

    def _electrical_of(self, pins):
        result = {pin: {} for pin in pins}
        for pin, checks in self._electrical_nets(sorted(set(self._nets_of_pins(pins).values()) - {""})).items():
            if pin in result:
                result[pin].update(checks)
        return result

    def net_rc(self, args):
        self.require_loaded()
        nets = string_list(args, "nets")
        cap_scale, res_scale = self.spef.units()
        result = {}
        for net in nets:
            if plain(net) in self.estimates:
                estimate = self.estimates[plain(net)]
                pi = estimate["pi"]
                result[net] = {"capacitance": estimate.get("wire", pi[0] + pi[2]), "resistance": pi[1],
                               "source": "estimate"}
            elif plain(net) in self.spef:
                capacitance, resistance = self.spef.rc(plain(net))
                result[net] = {"capacitance": capacitance * cap_scale, "resistance": resistance * res_scale,
                               "source": "spef"}
            else:
                raise WorkerError("not_found", f"no parasitics for net {net}")
        return {"nets": result}

    def cell_delay(self, args):
        self.require_loaded()
        master = argument(args, "master", "string")
        source = argument(args, "from", "string")
        target = argument(args, "to", "string")
        slew = argument(args, "slew", "number")
        load = argument(args, "load", "number")
        return self.liberty.delay(master, source, target, float(slew), float(load))

    def cell_delays(self, args):
        self.require_loaded()
        queries = argument(args, "queries", "list")
        found = []
        for query in queries:
            if not isinstance(query, dict):
                raise WorkerError("bad_request", "a delay query must be an object")
            try:
                found.append(self.cell_delay(query))
            except WorkerError as error:
                if error.code != "not_found":
                    raise
                found.append(None)
        return {"delays": found}

    # ------------------------------------------------------------------
    # Clocks and power
    # ------------------------------------------------------------------

    def _clocks(self):
        clocks = []
        for line in self.tcl.run("tregaron::clocks").splitlines():
            fields = line.split("\t")
            name, period, generated, virtual = fields[:4]
            clocks.append({"name": name, "period": (_float(period) or 0.0) * PS, "generated": generated == "1",
                           "virtual": virtual == "1", "master": None, "sources": fields[4:]})
        if any(clock["generated"] for clock in clocks):
            masters = self._generated_masters(clocks)
            for clock in clocks:
                clock["master"] = masters.get(clock["name"])
        return clocks

    def _generated_masters(self, clocks):
        # OpenSTA's Tcl gives no master of a generated clock, so it is read
        # from the constraints as written back by write_sdc.
        path = self.scratch("sdc")
        self.tcl.run(f"write_sdc {tcl_word(path)}")
        with open(path) as stream:
            text = stream.read()
        os.remove(path)
        masters = {}
        for line in text.splitlines():
            if not line.startswith("create_generated_clock"):
                continue
            name = re.search(r"-name (\S+)", line)
            source = re.search(r"-source \[get_(ports|pins) \{?([^}\]]*)\}?\]", line)
            master = re.search(r"-master_clock \[get_clocks \{?([^}\]]*)\}?\]", line)
            if not name:
                continue
            if master:
                masters[name.group(1)] = master.group(1).strip()
            elif source:
                pin = source.group(2).strip()
                found = [clock["name"] for clock in clocks if pin in clock["sources"] and not clock["generated"]]
                if not found:
                    found = self.tcl.run(f"tregaron::pin_clocks {tcl_word(pin)}").splitlines()
                masters[name.group(1)] = found[0] if found else None
        return masters

    def _clock_pins(self):
        pins = set()
        for line in self.tcl.run("tregaron::clock_pins").splitlines():
            pins.add(line.split("\t")[0])
        return pins

    def clock_network(self, args):
        self.require_loaded()
        pins = {}
        for line in self.tcl.run("tregaron::clock_pins").splitlines():
            fields = line.split("\t")
            pins[fields[0]] = fields[1:]
        nets = self._nets_of_pins(sorted(pins))
        instances = sorted({pin.rsplit("/", 1)[0] for pin in pins if "/" in pin})
        generated = []
        for clock in self._clocks():
            if not clock["generated"]:
                continue
            dividers, cells, between = [], [], []
            for source in clock["sources"]:
                for line in self.tcl.run(f"tregaron::divider {tcl_word(source)}").splitlines():
                    fields = line.split("\t")
                    if fields[0] == "instance":
                        (dividers if fields[2] == "1" else cells).append(fields[1])
                    else:
                        between.append(fields[1])
            generated.append({"name": clock["name"], "master": clock["master"], "sources": clock["sources"],
                              "dividers": sorted(set(dividers)), "cells": sorted(set(cells)),
                              "nets": sorted(set(between))})
        return {"pins": sorted(pins), "nets": sorted(set(nets.values()) - {""}), "instances": instances,
                "clocks": {pin: clocks for pin, clocks in sorted(pins.items())}, "generated": generated}

    def _standard_cells(self):
        text = self.tcl.run(r"""
            set lines {}
            foreach inst [[ord::get_db_block] getInsts] {
                if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
                if {![string match CORE* [[$inst getMaster] getType]]} continue
                lappend lines [$inst getName]
            }
            join $lines "\n"
        """)
        return text.splitlines()

    def _leakage(self, instances):
        result = {}
        for start in range(0, len(instances), 5000):
            chunk = instances[start:start + 5000]
            text = self.tcl.run(f"tregaron::leakage {{{tcl_list(chunk)}}}")
            for line in text.splitlines():
                name, value = line.split("\t")
                result[name] = (_float(value) or 0.0) * PW
        return result

    def leakage(self, args):
        self.require_loaded()
        listed = names_or_all(args, "instances")
        # OpenSTA keeps each instance's power until its activities are
        # found again, and a swap does not always clear it, so after any
        # edit the figures are made fresh first. This takes seconds on a
        # large block, which is why trials use the Liberty model instead.
        if self.power_stale:
            self.tcl.run("unset_power_activity -global")
            self.power_stale = False
        cells = self._standard_cells()
        values = self._leakage(cells)
        if self.duties is None:
            self._fill_duties()
        result = {"total": sum(values.values())}
        if listed is not None:
            missing = [name for name in listed if name not in values]
            if missing:
                values.update(self._leakage(missing))
            result["instances"] = {name: values[name] for name in listed}
        else:
            result["instances"] = values
        return result

    def _fill_duties(self):
        # Every edit keeps the logic, so a pin's duty never changes and is
        # read once. A read after an edit propagates the activities of the
        # whole block again, which is why they are all read together.
        self.duties = {}
        for line in self.tcl.run("tregaron::duties").splitlines():
            fields = line.split("\t")
            pins = {}
            for field in fields[1:]:
                pin, _, duty = field.rpartition(" ")
                pins[pin] = _float(duty) or 0.0
            self.duties[fields[0]] = pins

    def _instance_duties(self, instance):
        if self.duties is None:
            self._fill_duties()
        if instance not in self.duties:
            text = self.tcl.run(r"""
                set name %s
                set inst [sta::find_instance $name]
                if {$inst eq "NULL"} { return -code error "tregaron: no instance $name" }
                join [lmap pin [get_pins -of_objects $inst] {
                    list [$pin port_name] [lindex [get_property $pin activity] 1]}] "\n"
            """ % tcl_word(instance))
            self.duties[instance] = {line.split()[0]: _float(line.split()[1]) or 0.0 for line in text.splitlines()}
        return self.duties[instance]

    def _net_duty(self, net):
        if self.duties is None:
            self._fill_duties()
        for line in self.tcl.run(f"tregaron::net_pins {tcl_word(net)}").splitlines():
            pin = line.split("\t")[0]
            instance, _, name = pin.rpartition("/")
            if name in self.duties.get(instance, {}):
                return self.duties[instance][name]
        return 0.5

    def _cell_leakage(self, instance, master):
        """Leakage in pW of the instance as the given master, from this corner's Liberty."""
        return self.liberty.power(master).leakage(self._instance_duties(instance))

    def _inserted_duties(self, instance, master, from_net):
        power = self.liberty.power(master)
        duty = self._net_duty(from_net)
        inputs = {name: duty for name in self.tcl.run(r"""
            lassign [eco::signal_pins [eco::find_inst %s]] inputs outputs
            join [lmap iterm $inputs {[$iterm getMTerm] getName}] "\n"
        """ % tcl_word(instance)).splitlines()}
        outputs = {name: condition_duty(function, inputs) for name, function in power.functions.items()}
        self.duties[instance] = {**inputs, **outputs}

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    def _area(self, master):
        text = self.tcl.run(f"set m [eco::find_master {tcl_word(master)}]; "
                            f"expr {{double([$m getWidth]) * [$m getHeight] / pow([[ord::get_db_block] "
                            f"getDbUnitsPerMicron], 2)}}")
        return float(text)

    def _master(self, instance):
        return self.tcl.run(f"[[eco::find_inst {tcl_word(instance)}] getMaster] getName")

    def _instance_nets(self, instance):
        text = self.tcl.run(r"join [lmap net [eco::inst_nets [eco::find_inst %s]] {$net getName}] \n"
                            % tcl_word(instance))
        return set(text.splitlines())

    def _apply_edit(self, edit, trial):
        if not isinstance(edit, dict):
            raise WorkerError("bad_request", "an edit must be an object")
        op = edit.get("op")
        if op != "swap":
            trial.rewiring = True
        if op == "swap":
            instance = argument(edit, "instance", "string")
            master = argument(edit, "master", "string")
            old_master = self._master(instance)
            self.power_stale = True
            self.touched.add(("I", instance))
            self.tcl.run(f"eco::edit_swap {tcl_word(instance)} {tcl_word(master)}")
            trial.undo.append(("swap", instance, old_master))
            trial.swapped.add(instance)
            nets = self._instance_nets(instance)
            trial.nets |= nets
            self._keep_estimates(nets)
            trial.area += self._area(master) - self._area(old_master)
            trial.leakage += self._cell_leakage(instance, master) - self._cell_leakage(instance, old_master)
        elif op == "insert":
            instance = argument(edit, "instance", "string")
            master = argument(edit, "master", "string")
            net = argument(edit, "net", "string")
            from_net = argument(edit, "from_net", "string")
            loads = string_list(edit, "loads")
            x = argument(edit, "x", "number")
            y = argument(edit, "y", "number")
            orient = argument(edit, "orient", "string", default="R0", required=False)
            self.power_stale = True
            self._touch_nets([from_net])
            self.touched.add(("I", instance))
            self._save_parasitics(trial, [from_net])
            self.tcl.run(f"eco::edit_insert {tcl_word(master)} {tcl_word(instance)} {tcl_word(net)} "
                         f"{tcl_word(from_net)} {{{tcl_list(loads)}}} {x} {y} {tcl_word(orient)}")
            trial.undo.append(("insert", instance))
            trial.nets |= {net, from_net}
            trial.rewired |= {plain(net), plain(from_net)}
            trial.area += self._area(master)
            self._inserted_duties(instance, master, from_net)
            trial.leakage += self._cell_leakage(instance, master)
        elif op == "remove":
            instance = argument(edit, "instance", "string")
            nets = self._instance_nets(instance)
            master = self._master(instance)
            leakage = self._cell_leakage(instance, master)
            self.power_stale = True
            self._touch_nets(nets)
            self.touched.add(("I", instance))
            self._save_parasitics(trial, nets)
            record = self.tcl.run(f"join [eco::edit_remove {tcl_word(instance)}] \\n")
            trial.undo.append(("remove", record))
            # A removed clone hands its loads back to its source's net
            fields = record.split("\n")
            nets |= {fields[5] if fields[0] == "clone" else fields[4]}
            trial.nets |= nets
            trial.rewired |= {plain(net) for net in nets}
            trial.area -= self._area(master)
            trial.leakage -= leakage
        elif op == "move":
            instance = argument(edit, "instance", "string")
            x = argument(edit, "x", "number")
            y = argument(edit, "y", "number")
            orient = argument(edit, "orient", "string", default="R0", required=False)
            record = self.tcl.run(f"eco::edit_move {tcl_word(instance)} {x} {y} {tcl_word(orient)}")
            trial.undo.append(("move", instance, record))
            trial.nets |= self._instance_nets(instance)
        elif op == "swap_pins":
            instance = argument(edit, "instance", "string")
            pins = string_list(edit, "pins")
            if len(pins) != 2:
                raise WorkerError("bad_request", "swap_pins needs two pins")
            nets = self._pin_nets(instance, pins)
            self.power_stale = True
            self.touched.add(("I", instance))
            self._save_parasitics(trial, nets)
            self.tcl.run(f"eco::edit_swap_pins {tcl_word(instance)} {tcl_word(pins[0])} {tcl_word(pins[1])}")
            self._swap_duties(instance, pins)
            trial.undo.append(("swap_pins", instance, pins))
            trial.nets |= set(nets)
            trial.rewired |= {plain(net) for net in nets}
        elif op == "clone":
            instance = argument(edit, "instance", "string")
            master = argument(edit, "master", "string")
            source = argument(edit, "source", "string")
            net = argument(edit, "net", "string")
            from_net = argument(edit, "from_net", "string")
            loads = string_list(edit, "loads")
            x = argument(edit, "x", "number")
            y = argument(edit, "y", "number")
            orient = argument(edit, "orient", "string", default="R0", required=False)
            nets = self._instance_nets(source)
            self.power_stale = True
            self._touch_nets([from_net])
            self.touched.add(("I", instance))
            self._save_parasitics(trial, nets)
            self.tcl.run(f"eco::edit_clone {tcl_word(master)} {tcl_word(instance)} {tcl_word(source)} "
                         f"{tcl_word(net)} {tcl_word(from_net)} {{{tcl_list(loads)}}} {x} {y} {tcl_word(orient)}")
            trial.undo.append(("insert", instance))
            trial.nets |= nets | {net}
            trial.rewired |= {plain(name) for name in nets | {net}}
            trial.area += self._area(master)
            # The copy's pins carry the source's signals
            self.duties[instance] = dict(self._instance_duties(source))
            trial.leakage += self._cell_leakage(instance, master)
        else:
            raise WorkerError("bad_request", f"unknown edit op {op!r}")

    def _pin_nets(self, instance, pins):
        text = self.tcl.run(r"""
            set inst [eco::find_inst %s]
            set lines {}
            foreach name {%s} {
                set iterm [$inst findITerm $name]
                if {$iterm eq "NULL"} { eco::fail "$name is not a pin of [$inst getName]" }
                set net [$iterm getNet]
                if {$net eq "NULL"} { eco::fail "[$inst getName]/$name is not connected" }
                lappend lines [$net getName]
            }
            join $lines "\n"
        """ % (tcl_word(instance), tcl_list(pins)))
        return text.splitlines()

    def _keep_estimates(self, nets):
        # Replacing a cell drops the pi model and Elmore delays set on the
        # driver of every net it loads, so estimated nets get them again,
        # and so do nets whose reduced models an undo gave back. Without
        # them such a net would be timed with no wire at all.
        for net in sorted(nets):
            kept = self.estimates.get(plain(net))
            if kept is not None:
                self._set_estimate(net, kept, strict=False)
            elif plain(net) in self.reduced:
                self.tcl.run(self.reduced[plain(net)])

    def _swap_duties(self, instance, pins):
        duties = (self.duties or {}).get(instance)
        if duties is not None:
            first, second = pins
            duties[first], duties[second] = duties.get(second, 0.5), duties.get(first, 0.5)

    def _undo_edit(self, entry):
        self.power_stale = True
        if entry[0] == "swap":
            self.touched.add(("I", entry[1]))
            self.tcl.run(f"eco::edit_swap {tcl_word(entry[1])} {tcl_word(entry[2])}")
            if self.estimates or self.reduced:
                self._keep_estimates(self._instance_nets(entry[1]))
        elif entry[0] == "insert":
            self._touch_nets(self._instance_nets(entry[1]))
            self.touched.add(("I", entry[1]))
            self.tcl.run(f"eco::edit_remove {tcl_word(entry[1])}")
        elif entry[0] == "remove":
            fields = entry[1].split("\n")
            self.tcl.run(f"eco::edit_{fields[0]} {{*}}[lrange [split {tcl_word(entry[1])} \\n] 1 end]")
            self._touch_nets([fields[4] if fields[0] == "clone" else fields[3]])
            self.touched.add(("I", fields[2]))
        elif entry[0] == "move":
            self.tcl.run(f"eco::edit_move {tcl_word(entry[1])} {entry[2]}")
        elif entry[0] == "swap_pins":
            self.touched.add(("I", entry[1]))
            self.tcl.run(f"eco::edit_swap_pins {tcl_word(entry[1])} {tcl_word(entry[2][0])} "
                         f"{tcl_word(entry[2][1])}")
            self._swap_duties(entry[1], entry[2])

    # Estimated parasitics arrive as {NET: {"pi": [c2, rpi, c1], "elmore": {PIN: ps}}}
    # in fF, kohm and ps, for this worker's corner.
    def _set_estimate(self, net, estimate, strict=True):
        if not isinstance(estimate, dict) or "pi" not in estimate:
            raise WorkerError("bad_request", f"parasitics of {net} need a pi model")
        # The max model serves both analyses when no min model is given
        analyses = [("max" if "pi_min" in estimate else "", estimate["pi"], estimate.get("elmore", {}))]
        if "pi_min" in estimate:
            analyses.append(("min", estimate["pi_min"], estimate.get("elmore_min", {})))
        for _, pi, elmore in analyses:
            if (not isinstance(pi, list) or len(pi) != 3 or not all(isinstance(value, (int, float)) for value in pi)
                    or not isinstance(elmore, dict)):
                raise WorkerError("bad_request", f"parasitics of {net} are malformed")
        driver = self._driver(net)
        present = None
        if not strict:
            # A load that a later edit moved away is left out when an
            # estimate is set again.
            loads = sorted({load for _, _, elmore in analyses for load in elmore})
            present = set(self.tcl.run(r"""
                set lines {}
                foreach name {%s} { if {[sta::find_pin $name] ne "NULL"} { lappend lines $name } }
                join $lines "\n"
            """ % tcl_list(loads)).splitlines())
        kept = {}
        for analysis, pi, elmore in analyses:
            flag = f"-{analysis} " if analysis else ""
            c2, rpi, c1 = (max(float(value), 0.0) for value in pi)
            # set_pi_model wants positive values, so an empty net gets a tiny model.
            self.tcl.run(f"sta::set_pi_model {flag}{tcl_word(driver)} {max(c2, 1e-9)} {max(rpi, 1e-9)} "
                         f"{max(c1, 1e-9)}")
            if present is not None:
                elmore = {load: delay for load, delay in elmore.items() if load in present}
            for load, delay in elmore.items():
                self.tcl.run(f"sta::set_elmore {flag}{tcl_word(driver)} {tcl_word(load)} "
                             f"{max(float(delay), 0.0)}")
            suffix = "_min" if analysis == "min" else ""
            kept[f"pi{suffix}"] = [c2, rpi, c1]
            kept[f"elmore{suffix}"] = dict(elmore)
        if isinstance(estimate.get("wire"), (int, float)):
            kept["wire"] = float(estimate["wire"])
        self.estimates[plain(net)] = kept

    def _driver(self, net):
        text = self.tcl.run(f"tregaron::net_pins {tcl_word(net)}")
        for line in text.splitlines():
            pin, direction = line.split("\t")
            if ("/" in pin and direction == "output") or ("/" not in pin and direction == "input"):
                return pin
        raise WorkerError("not_found", f"net {net} has no driver")

    def _apply_parasitics(self, parasitics, trial):
        if not isinstance(parasitics, dict):
            raise WorkerError("bad_request", "parasitics must be an object")
        for net, estimate in parasitics.items():
            self._save_parasitics(trial, [net])
            trial.estimates.setdefault(plain(net), self.estimates.get(plain(net)))
            trial.nets.add(net)
            self._set_estimate(net, estimate)

    def _save_parasitics(self, trial, nets):
        # An edit drops the parasitics of the nets it connects, and reading
        # their SPEF sections again makes the timer update the whole block,
        # which takes seconds on a large one. The reduced models that the
        # delay calculator made from them give the same delays back at once.
        if not trial.undoable:
            return
        for net in nets:
            key = plain(net)
            if key in trial.saved or key in self.estimates:
                continue
            script = self.tcl.run(f"tregaron::reduced_save {tcl_word(key)}")
            if script:
                trial.saved[key] = script

    def _restore(self, trial):
        nets = trial.rewired | set(trial.estimates)
        existing = set(self.tcl.run(r"""
            set lines {}
            foreach name {%s} { if {[get_nets -quiet $name] ne ""} { lappend lines $name } }
            join $lines "\n"
        """ % tcl_list(sorted(nets))).splitlines())
        from_spef = []
        for net in sorted(existing):
            previous = trial.estimates.get(net, self.estimates.get(net))
            if net in trial.estimates and trial.estimates[net] is None:
                previous = None
            if previous is not None:
                self._set_estimate(net, previous, strict=False)
            elif net in trial.saved:
                self.estimates.pop(net, None)
                self.tcl.run(trial.saved[net])
                self.reduced[net] = trial.saved[net]
            else:
                self.estimates.pop(net, None)
                self.reduced.pop(net, None)
                if net in self.spef:
                    from_spef.append(net)
        for net in nets - existing:
            self.estimates.pop(net, None)
            self.reduced.pop(net, None)
        self.timing["spef_nets"] = self.timing.get("spef_nets", 0) + len(from_spef)
        self.timing["saved_nets"] = self.timing.get("saved_nets", 0) + len(set(trial.saved) & existing)
        if from_spef:
            # Connecting a pin drops the net's parasitics in OpenSTA, so the
            # start values are read again from the net's own SPEF section.
            path = self.scratch("spef")
            with open(path, "wb") as stream:
                stream.write(self.spef.mini(from_spef))
            self._drop_models(from_spef)
            self.tcl.run(f"read_spef {tcl_word(path)}")
            os.remove(path)

    def _drop_models(self, nets):
        for net in nets:
            self.tcl.run(r"""
                set net [sta::sta_to_db_net [get_nets %s]]
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm disconnect; $iterm connect $net }
                }
            """ % tcl_word(net))

    def _edit(self, args, trial):
        edits = argument(args, "edits", "list")
        parasitics = argument(args, "parasitics", "object", default={}, required=False)
        try:
            # A swap drops the reduced models of its instance's nets, so the
            # models of the nets to be estimated are saved before any edit,
            # or their undo would have to read the SPEF again.
            if isinstance(parasitics, dict):
                self._save_parasitics(trial, sorted(parasitics))
            self._settle_requireds(any(isinstance(edit, dict) and edit.get("op") == "remove" for edit in edits))
            for edit in edits:
                self._apply_edit(edit, trial)
            self._apply_parasitics(parasitics, trial)
        except WorkerError:
            self._settle_requireds(any(entry[0] == "insert" for entry in trial.undo))
            for entry in reversed(trial.undo):
                self._undo_edit(entry)
            self._restore(trial)
            self.cones = {}
            raise
        if trial.rewiring:
            self._forget_cones(trial.nets)

    def _forget_cones(self, nets):
        """Drops the cached cones that rewiring on the nets can change.

        Rewiring that keeps the logic (pin swap, buffer insert or removal,
        clone) leaves the endpoints that each net upstream of the edit
        reaches as they were, so their endpoint cones stay. The edited nets
        themselves lose or regain loads (a clone's source net hands loads to
        the copy), and pin and net cones miss the pins of new cells, so those
        are dropped, with every instance on an edited net."""
        nets = set(nets)
        self.cones = {key: value for key, value in self.cones.items()
                      if (key[0] == "endpoints" and key[1] not in nets)
                      or (key[0] == "instance" and not value[0] & nets)}

    def _settle_requireds(self, removing):
        """Brings every required time up to date before edits that destroy cells.

        OpenSTA takes a deleted vertex out of its required-time queue only
        while required times exist. A slack read at one endpoint queues the
        endpoint's fanin without making them exist, so after a new SPEF the
        output of a removed cell could stay queued, and the next required
        update visited the freed vertex (signal 11 under RequiredVisitor)."""
        if removing:
            self.tcl.run("sta::find_requireds")

    def _cone(self, nets, kind):
        """Endpoints, pins or nets in the fanout of the nets, kept until the connectivity changes."""
        found = set()
        for net in nets:
            key = (kind, net)
            if key not in self.cones:
                if kind == "nets":
                    text = self.tcl.run(f"tregaron::fanout_nets {{{tcl_list([net])}}}")
                else:
                    text = self.tcl.run(f"tregaron::fanout {{{tcl_list([net])}}} {int(kind == 'endpoints')}")
                self.cones[key] = frozenset(text.splitlines())
            found |= self.cones[key]
        return found

    def _data_nets(self, instance):
        """Nets on the instance's pins other than clock pins.

        A fanout search from a clock net crossed the registers' timing
        checks and crashed the timer, and a clock net's own change is
        covered by the clock-load endpoints."""
        text = self.tcl.run(r"""
            set lines {}
            set inst [sta::find_instance %s]
            if {$inst ne "NULL"} {
                foreach pin [get_pins -of_objects $inst] {
                    set net [$pin net]
                    if {$net ne "NULL"} { lappend lines [join [list [tregaron::pin_name $pin] [tregaron::net_name $net]] "\t"] }
                }
            }
            join $lines "\n"
        """ % tcl_word(instance))
        nets = set()
        for line in text.splitlines():
            pin, net = line.split("\t")
            if pin not in self.clock_pins:
                nets.add(net)
        return nets

    def _rewired_before(self, edits):
        """Data nets that the edits other than swaps connect to, read before the edits.

        A name that no longer exists is left out here, and the edit itself
        then fails."""
        nets = set()
        for edit in edits:
            if not isinstance(edit, dict) or edit.get("op") == "swap":
                continue
            op, instance = edit.get("op"), edit.get("instance")
            try:
                if op == "insert" and isinstance(edit.get("from_net"), str):
                    nets.add(edit["from_net"])
                elif op == "swap_pins" and isinstance(instance, str) and isinstance(edit.get("pins"), list):
                    nets |= set(self._pin_nets(instance, edit["pins"]))
                elif op == "clone" and isinstance(edit.get("source"), str):
                    nets |= self._data_nets(edit["source"])
                elif op in ("remove", "move") and isinstance(instance, str):
                    nets |= self._data_nets(instance)
            except WorkerError:
                continue
        return nets

    def _block_slew_met(self):
        value = _float(self.tcl.run("tregaron::slew_slack"))
        return value is None or value >= 0.0

    def start_trial(self, args):
        self.require_loaded()
        if self.trial:
            raise WorkerError("state", "a trial is open already")
        neighbours = string_list(args, "neighbours", required=False, default=[])
        trial = Trial(undoable=True)
        self.timing = {}
        lap = time.monotonic()
        self.tcl.run("sta::find_delays")
        lap = self._lap("settle", lap)

        # The cones of a swap's nets are found before the edit, on the graph
        # the last timing update left. Fanout searches right after a swap of
        # a register have crashed the timer.
        edits = args.get("edits") if isinstance(args.get("edits"), list) else []
        swapped = sorted({edit.get("instance") for edit in edits
                          if isinstance(edit, dict) and edit.get("op") == "swap" and edit.get("instance")})
        swap_nets = set()
        swap_cone = set()
        for instance in swapped:
            key = ("instance", instance)
            if key not in self.cones:
                own = sorted(self._data_nets(instance))
                text = self.tcl.run(f"tregaron::fanout {{{tcl_list(own)}}} 1") if own else ""
                self.cones[key] = (frozenset(own), frozenset(text.splitlines()))
            swap_nets |= self.cones[key][0]
            swap_cone |= self.cones[key][1]
        clock_load = self._clock_load_endpoints(swapped)

        # Every other fanout search also runs before the edit: a search on
        # a graph that a rewiring edit has changed crashed the timer. The
        # nets that an edit creates drive loads taken from the nets it
        # names, so the cones of those nets cover them. An estimated net
        # changes the delays of its own cone, with or without an edit.
        parasitics = args.get("parasitics")
        estimated = set(parasitics) if isinstance(parasitics, dict) else set()
        rewired = sorted(self._rewired_before(edits) | estimated)
        rewired_cone = self._cone(rewired, "endpoints") if rewired else set()
        neighbour_cone = self._cone(neighbours, "endpoints") if neighbours else set()
        lap = self._lap("cone", lap)

        self._edit(args, trial)
        self.trial = trial
        lap = self._lap("edit", lap)

        # An endpoint reached through the clock net alone lies behind no
        # changed net, so it may also stand in set B
        nets = sorted(trial.nets)
        data_cone = swap_cone | rewired_cone
        clock_only = clock_load - data_cone
        cone_a = data_cone | clock_load
        cone_b = neighbour_cone - data_cone
        slacks = self._trial_slacks(sorted(cone_a | cone_b))
        lap = self._lap("slacks", lap)

        pins = set()
        for net in nets:
            for line in self.tcl.run(f"tregaron::net_pins {tcl_word(net)}").splitlines():
                pins.add(line.split("\t")[0])
        electrical = {pin: {} for pin in sorted(pins)}
        for pin, checks in self._electrical_nets(nets).items():
            electrical.setdefault(pin, {}).update(checks)
        lap = self._lap("electrical", lap)

        # Capacitance and fanout change only on the trial's own nets, which
        # are read above. Slew changes reach through the fanout cone, where
        # only pins over a limit are reported. The block's worst slew slack
        # clears the cone at once when no pin of the block is over its slew
        # limit, and the cone is searched only otherwise.
        cone = {}
        if not self._block_slew_met():
            self.tcl.run("sta::find_delays")
            cone_nets = self._cone(nets, "nets") - set(nets)
            if len(cone_nets) * 5 > self.net_count:
                cone_pins = self._cone(nets, "pins") | pins
                cone = {pin: checks for pin, checks in self._electrical().items() if pin in cone_pins}
            elif cone_nets:
                cone = self._electrical_nets(sorted(cone_nets), violators=True)
        for pin, checks in cone.items():
            if any(value > limit for value, limit in checks.values()):
                electrical.setdefault(pin, {}).update(checks)
        self._lap("cone_electrical", lap)

        return {"set_a": {pin: slacks[pin] for pin in sorted(cone_a)},
                "set_b": {pin: slacks[pin] for pin in sorted(cone_b)},
                "clock_only": sorted(clock_only), "near": sorted(cone_a & neighbour_cone),
                "electrical": electrical, "area": trial.area, "leakage": trial.leakage, "nets": nets,
                "timing": {**self.timing, "endpoints": len(cone_a | cone_b)}}

    def guarded_slacks(self, args):
        """Max slack of each named endpoint with the open trial's estimated wiring slowed by the guard band.

        Every load of each net that the trial estimates takes its max
        Elmore delay raised by guard_ps, so each path that crosses such a
        net loses the guard band and a path that crosses none keeps its
        slack. The endpoints' max slacks are read, and the estimates are set
        back as the trial left them."""
        self.require_loaded()
        if not self.trial:
            raise WorkerError("state", "no trial is open")
        pins = string_list(args, "pins")
        guard = argument(args, "guard_ps", "number")
        if guard < 0.0:
            raise WorkerError("bad_request", "guard_ps must be 0 or more")
        lap = time.monotonic()
        self.timing = {}
        raised = []
        for net in sorted(self.trial.estimates):
            kept = self.estimates.get(net)
            if kept is None or not kept.get("elmore"):
                continue
            driver = self._driver(net)
            raised.append((driver, kept["elmore"]))
            for load, delay in sorted(kept["elmore"].items()):
                self.tcl.run(f"sta::set_elmore -max {tcl_word(driver)} {tcl_word(load)} "
                             f"{max(float(delay), 0.0) + guard}")
        try:
            slacks = self._trial_slacks(sorted(set(pins)))
        finally:
            for driver, elmore in raised:
                for load, delay in sorted(elmore.items()):
                    self.tcl.run(f"sta::set_elmore -max {tcl_word(driver)} {tcl_word(load)} "
                                 f"{max(float(delay), 0.0)}")
        self._lap("guarded", lap)
        return {"slacks": {pin: (slacks[pin]["max"][0] if slacks[pin]["max"] else None) for pin in sorted(slacks)},
                "nets": len(raised), "timing": dict(self.timing)}

    def _clock_load_endpoints(self, instances):
        """Endpoints launched or captured by the cells on the clock nets of the instances' clock pins.

        A swap of a clocked cell changes the load on its clock net, and so
        the clock arrival at every sink of that net, whose endpoints lie in
        no data cone of the edit."""
        clocked = {pin.rpartition("/")[0] for pin in self.clock_pins if "/" in pin}
        instances = [instance for instance in instances if instance in clocked]
        if not instances:
            return set()
        nets, pins = [], []
        for line in self.tcl.run(f"tregaron::clock_neighbours {{{tcl_list(sorted(set(instances)))}}}").splitlines():
            kind, name = line.split("\t")
            (nets if kind == "net" else pins).append(name)
        if not nets and not pins:
            return set()
        if self.endpoint_pins is None:
            self.endpoint_pins = set(self.tcl.run("tregaron::endpoints").splitlines())
        found = {pin for pin in pins if pin in self.endpoint_pins}
        if nets:
            found |= set(self.tcl.run(f"tregaron::fanout {{{tcl_list(nets)}}} 1").splitlines())
        return found

    def undo(self, args):
        self.require_loaded()
        if not self.trial:
            raise WorkerError("state", "no trial is open")
        trial, self.trial = self.trial, None
        self.timing = {}
        lap = time.monotonic()
        self._settle_requireds(any(entry[0] == "insert" for entry in trial.undo))
        for entry in reversed(trial.undo):
            self._undo_edit(entry)
        if trial.rewiring:
            self._forget_cones(trial.nets)
        lap = self._lap("undo", lap)
        self._restore(trial)
        lap = self._lap("restore", lap)
        digest = self._digest()
        self._lap("digest", lap)
        return {"digest": digest, "timing": dict(self.timing)}

    def commit(self, args):
        self.require_loaded()
        if not self.trial:
            raise WorkerError("state", "no trial is open")
        self.trial = None
        return {"digest": self._digest()}

    def apply(self, args):
        self.require_loaded()
        if self.trial:
            raise WorkerError("state", "a trial is open")
        trial = Trial()
        self._edit(args, trial)
        return {"digest": self._digest(), "area": trial.area, "leakage": trial.leakage}

    def _touch_nets(self, nets):
        # Every instance and port on the nets gets its digest lines read again.
        for net in nets:
            for line in self.tcl.run(f"tregaron::net_pins {tcl_word(net)}").splitlines():
                pin = line.split("\t")[0]
                self.touched.add(("I", pin.rpartition("/")[0]) if "/" in pin else ("P", pin))

    def _digest(self):
        # The digest lines are kept by instance and port, in order, and only
        # those that edits touched are read again, because reading every
        # line of a large block takes seconds and sorting them all again
        # takes a tenth of one.
        if self.netlist is None:
            self.netlist = {}
            for line in self.tcl.run("tregaron::netlist_lines all {}").splitlines():
                self.netlist.setdefault((line[0] if line[0] == "P" else "I", line.split(" ")[1]), []).append(line)
            self.ordered = sorted(line for group in self.netlist.values() for line in group)
            self.digest_value = None
            self.touched = set()
        elif self.touched:
            instances = sorted(name for kind, name in self.touched if kind == "I")
            ports = sorted(name for kind, name in self.touched if kind == "P")
            for key in self.touched:
                for line in self.netlist.pop(key, []):
                    del self.ordered[bisect.bisect_left(self.ordered, line)]
            for line in self.tcl.run(f"tregaron::netlist_lines {{{tcl_list(instances)}}} "
                                     f"{{{tcl_list(ports)}}}").splitlines():
                self.netlist.setdefault((line[0] if line[0] == "P" else "I", line.split(" ")[1]), []).append(line)
                bisect.insort(self.ordered, line)
            self.digest_value = None
            self.touched = set()
        if self.digest_value is None:
            self.digest_value = hashlib.sha256("".join(line + "\n" for line in self.ordered).encode("utf-8")).hexdigest()
        return self.digest_value

    def digest(self, args):
        self.require_loaded()
        return {"netlist": self._digest()}
