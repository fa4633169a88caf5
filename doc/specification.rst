==========================================
tregaron-eco specification
==========================================


1  The tool
===========

tregaron-eco repairs the timing of a routed ASAP7 block after detailed routing
and extraction, where the stock repair steps, which work on estimated
parasitics, leave off. It reads the routed OpenROAD database, the block's
Verilog netlist, the SDC of each mode, the Liberty files and SPEF of each
corner, and a run configuration. It writes a routed database, its netlist, a
Tcl change list that replays on the start database to the same netlist and
wiring, and a report that gives every violation of the start with its outcome.
The inputs are never written.

The tool repairs slew, capacitance and fanout limits, setup with the max-delay
and recovery checks, and hold with the min-delay and removal checks. It does
so in every scenario at once, where a scenario is one mode timed at one
corner. Its edits are Vt swaps, resizing in place, buffer insertion, delay
insertion, load splitting, swaps of logically equivalent input pins, driver
clones and the downsizing of off-path loads. Start cells never move unless
``setup.shifts`` is set (section 11.4.6), and are never removed unless
``setup.buffer_removal`` is set (section 11.4.4). The
clock network and the synchronizer chains are never edited, and a change is
kept only if it creates or worsens no violation in any scenario.

A run consists of one coordinator process (Python 3.11), one OpenROAD worker
for each scenario and one layout worker. The coordinator makes every decision.
The workers time, edit, legalize, route and extract with OpenROAD's engines,
and the stock commands repair_design and repair_timing are never called. Each
worker loads its inputs once and keeps them for the whole run. The tool runs
after the stock flow's last stage and before sign-off, which judges the result
against the start in a fresh process (section 16).

The files that a run reads and writes are listed below.

=============  =========  ======================================================
File           Direction  Contents
=============  =========  ======================================================
CONFIG         in         run configuration in TOML (section 3)
database       in         routed start database (.odb)
netlist        in         Verilog netlist of the start
SDC            in         constraints of each mode, derates included
Liberty        in         every cell and macro view of each corner
SPEF           in         parasitics of the start at each corner
final.odb      out        routed and filled result
final.v        out        netlist of final.odb
changes.tcl    out        change list (section 13)
report.json    out        figures, violations, changes and ledger (section 4)
report.txt     out        the same figures for reading
=============  =========  ======================================================


2  Commands and exit status
===========================

The tool has three commands. CONFIG is a run configuration, CHANGES a change
list, START a start database and OUT the database that replay writes.

=========================================  ====================================
Command                                    Action
=========================================  ====================================
``tregaron-eco run CONFIG``                checks the inputs, runs every round
                                           and writes the outputs
``tregaron-eco check CONFIG``              checks the inputs, loading every
                                           worker, and writes nothing
``tregaron-eco replay CHANGES START OUT``  applies CHANGES to START in a fresh
                                           OpenROAD session, writes OUT and
                                           compares its digests with those
                                           that CHANGES records
=========================================  ====================================

Every command ends with one of the exit statuses below. No other status is
used, and an unexpected error inside the tool counts as a failed step of the
tool's own.

.. list-table::
   :header-rows: 1
   :widths: 7 41 22 30

   * - Status
     - run
     - check
     - replay
   * - 0
     - The run finished, and its own final extraction meets the timing, area
       and leakage bars of section 16, where a hold-type violation left with a
       reason counts as allowed.
     - Every input check passed.
     - OUT has the netlist and wiring digests recorded for the result.
   * - 1
     - The run finished with one of those bars missed, or a step of the tool's
       own failed (a worker that crashed, timed out or passed its memory
       limit, a round whose routes still failed after the last attempt, an
       extraction). The outputs and the report are written from the last good
       database.
     - A worker failed for a reason other than the inputs.
     - A step failed or a digest differs. The message names the round of
       the failed step, or the first round whose digests differ.
   * - 2
     - Bad or unsupported input (section 15), or a lock file of the turn
       that cannot be opened (section 12.3), found before any edit. One
       message goes to standard error, and nothing is written.
     - As for run.
     - CHANGES or START cannot be read, START is not the database that
       CHANGES starts from, the folder of OUT does not exist or the lock
       file of the turn cannot be opened, which is found before the
       OpenROAD session starts. CHANGES of another change-list version,
       which the library refuses at ``eco::begin``, is named as the file
       at fault.

The message for status 2 is one line of the form ``tregaron-eco: error:
SUBJECT: PROBLEM``, where SUBJECT names the file, configuration key or object
(``tregaron-eco: error: corner FF: no spef given``).


3  Run configuration
====================

The run configuration is a TOML file. Paths are relative to the folder that
holds it, after ``$PDK_ROOT`` and ``$FLOW_HOME`` are replaced by their values
in the environment. The lists ``lef`` and ``liberty`` may hold glob patterns,
which expand in sorted order, and each pattern must match a file. Instances
and nets are named as the database spells them, with ``*`` as the only
wildcard, and a bus name stands for every bit. A register may be named by its
instance or by its output net. A short example follows.

.. code-block:: toml

   database = "build/start/6_final.odb"
   netlist  = "build/start/6_final.v"
   top      = "block_top"
   lef      = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
               "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_?_1x_220121a.lef",
               "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
               "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"]

   [[mode]]
   name = "func"
   sdc  = ["constraints/func.sdc"]

   [[corner]]
   name    = "SS"
   role    = "slow"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/fakeram7_256x32.lib"]
   spef    = "build/start/6_final_SS.spef"

   [[synchronizer]]
   first = "u_fifo.read_gray_sync_q[0]"
   last  = "u_fifo.read_gray_sync_q[1]"
   kind  = "data"

The keys are listed below. A key that is not listed, a missing required key
and a value of the wrong type are errors (section 15). The tool starts one
scenario worker for each pair of mode and corner and one layout worker.

================================  =======  ================  ============================================
Key                               Type     Default           Meaning
================================  =======  ================  ============================================
``database``                      string   required          routed start database
``netlist``                       string   required          Verilog netlist of the start
``top``                           string   required          top module
``lef``                           list     required          technology LEF first, then cell and macro
                                                             LEF
``output``                        string   ``tregaron_out``  output folder, created if missing
``rcx_rules``                     string   kit file          OpenRCX rules for the tool's own extraction
``wire_rc``                       string   kit file          Tcl file whose ``set_wire_rc -signal`` line
                                                             gives the wire R and C per um of the
                                                             estimate
``drc_deck``                      string   kit file          KLayout DRC deck of the deck check
                                                             (section 12.1)
``klayout_tech``                  string   kit file          KLayout technology file that gives the
                                                             deck's GDS layer numbers and unit
``mode.name``                     string   required          mode name, unique
``mode.sdc``                      list     required          SDC files, read in order
``corner.name``                   string   required          corner name, unique
``corner.role``                   string   required          ``slow``, ``typical`` or ``fast``
``corner.liberty``                list     required          every cell and macro Liberty of the corner
``corner.spef``                   string   required          SPEF of the start at this corner
``corner.rcx_corner``             integer  0                 corner index in ``rcx_rules``
``synchronizer.first``            string   required          first-stage registers
``synchronizer.last``             string   required          last-stage registers
``synchronizer.kind``             string   required          ``data`` or ``reset``
``synchronizer.stages``           integer  2                 registers in each chain
``protect.instances``             list     []                instances never edited
``protect.nets``                  list     []                nets never edited or rerouted
``cells.buffers``                 list     kit list          masters for buffers and load splits
``cells.delays``                  list     kit list          masters for hold delays
``cells.vt_order``                list     kit list          master-name endings from the slowest flavour
                                                             to the fastest
``cells.dont_use``                list     kit list          masters never chosen, unless listed in
                                                             ``buffers`` or ``delays``
``cells.fill``                    list     kit list          plain fillers placed after routing
``cells.free``                    list     kit list          masters whose sites count as free
``budget.area_pct``               float    3.0               area allowance, % of the start
``budget.leakage_pct``            float    10.0              leakage allowance, % of the start
``budget.hold_share_area``        float    0.4               share of the area allowance kept for hold
                                                             (section 10)
``budget.hold_share_leakage``     float    0.1               share of the leakage allowance kept for hold
``rounds.wiring``                 integer  2                 wiring rounds
``rounds.wire_free``              boolean  true              run the last, wire-free round
``rounds.route_attempts``         integer  3                 routes in a round before its settling route
``rounds.batch``                  integer  32                candidates tried together
``setup.buffer_removal``          boolean  false             draw ``buffer_removal`` candidates, whose
                                                             removed start cells sign-off's frozen
                                                             placement must except (section 11.4.4)
``setup.near_paths``              boolean  true              credit a candidate at an endpoint only where
                                                             it lies on every near path (section 11.2)
``setup.shifts``                  boolean  false             let a ``resize`` shift the cell and push the
                                                             cells beside it along the row, which
                                                             sign-off's frozen placement fails (section
                                                             11.4.6)
``setup.cuts``                    boolean  false             draw ``cut`` candidates for endpoints with
                                                             many near paths (section 11.2.1)
``setup.cut_window_ps``           float    2.0               largest saving that a cut seeks
``acceptance.tolerance_ps``       float    0.5               run tolerance, at most 0.5
``acceptance.guard_band_ps``      float    5.0               guard band of the first round
``acceptance.coupling_guard_ps``  float    1.0               coupling guard of the first round
``acceptance.cap_guard_ff``       float    1.0               capacitance guard of the first round
``acceptance.guard_quantile``     float    0.95              quantile of the measured error
``acceptance.guard_samples``      integer  30                least samples for a measured guard
``layout.search_radius_um``       float    10.0              reach of a new cell from its pin or load
                                                             cluster
``layout.congestion_limit``       float    0.90              largest usage over capacity of a GCell and
                                                             layer after a change
``layout.route_layers``           list     ["M2", "M5"]      lowest and highest routing layer
``layout.max_displacement_um``    float    2.0               how far legalization may move a new or
                                                             resized cell
``layout.route_margin``           integer  3                 GCells kept round the changed nets in an
                                                             ECO route (section 12)
``layout.route_iterations``       integer  12                detailed-router iterations of an ECO
                                                             route
``layout.deck_check``             boolean  deck found        check the new wiring of every ECO route
                                                             with ``drc_deck`` (section 12.1); on
                                                             when unset and ``drc_deck`` exists
``layout.shift_sites``            integer  4                 farthest a shift moves a start cell from
                                                             its place in the start, in sites (section
                                                             11.4.6)
``run.threads``                   integer  2                 threads of each worker
``run.timer_threads``             integer  ``run.threads``   threads of each scenario worker's timer
``run.scenario_memory_gb``        float    4.0               memory limit of each scenario worker
``run.layout_memory_gb``          float    16.0              memory limit of the layout worker
``run.turn_lock``                 string   machine lock      lock file of the turn of the scratch
                                                             sessions, or ``off`` (section 12.3)
``repair.draws``                  integer  16                setup draws of one round
``repair.trials``                 integer  4000              trials of one round before setup stops
``repair.candidates``             integer  20000             candidates of one round before setup
                                                             draws no more
``limits.load_s``                 integer  1800              time limit of a worker's load
``limits.command_s``              integer  600               time limit of any other command
``limits.route_s``                integer  5400              time limit of one route
``limits.extract_s``              integer  2700              time limit of one extraction
``limits.repair_s``               integer  1800              safety stop on the repair time of one
                                                             round (section 7.1)
================================  =======  ================  ============================================

In this table ``mode.name`` stands for ``name`` in a ``[[mode]]`` entry, and
likewise for ``[[corner]]``, ``[[synchronizer]]`` and the tables ``[protect]``,
``[cells]``, ``[budget]``, ``[rounds]``, ``[setup]``, ``[acceptance]``,
``[layout]``, ``[run]`` and ``[limits]``. There must be at least one mode,
one corner of role ``slow`` and one of role ``fast``. The first fast corner is
the corner of the leakage ledger. The kit defaults are given below.

====================  ==========================================================
Key                   Default
====================  ==========================================================
``rcx_rules``         ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``
``wire_rc``           ``$FLOW_HOME/platforms/asap7/setRC.tcl``
``drc_deck``          ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``
``klayout_tech``      ``$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt``
``cells.buffers``     ``BUFx2_ASAP7_75t_*``, ``BUFx3_ASAP7_75t_*``,
                      ``BUFx4_ASAP7_75t_*``, ``BUFx6f_ASAP7_75t_*``,
                      ``BUFx8_ASAP7_75t_*``, ``BUFx12_ASAP7_75t_*``
``cells.delays``      ``HB1xp67_ASAP7_75t_*``, ``HB2xp67_ASAP7_75t_*``,
                      ``HB3xp67_ASAP7_75t_*``, ``HB4xp67_ASAP7_75t_*``
``cells.vt_order``    ``_ASAP7_75t_R``, ``_ASAP7_75t_L``, ``_ASAP7_75t_SL``
``cells.dont_use``    ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``
``cells.fill``        ``FILLER_ASAP7_75t_*``, ``FILLERxp5_ASAP7_75t_*``
``cells.free``        every master of LEF class CORE SPACER (fillers and decaps)
====================  ==========================================================

A master whose name ends in none of the ``vt_order`` endings is never chosen.
A new buffer or delay cell takes the first flavour of ``vt_order`` unless its
candidate asks for another.


4  Data formats
===============

Times are in ps, capacitance in fF, resistance in kohm, lengths and
coordinates in um, area in um², leakage in pW, memory in GB and run time in s.
Digests use database units. A pin is written ``INSTANCE/PIN`` and a port by
its name. A scenario is named ``MODE/CORNER`` (``func/SS``). Identifiers of
violations, candidates and changes are integers, unique within a run.

4.1  Scenario
-------------

A scenario holds the fields below.

============  ==========  ======================================================
Field         Type        Contents
============  ==========  ======================================================
name          string      ``MODE/CORNER``
mode          string      mode name
corner        string      corner name
role          string      ``slow``, ``typical`` or ``fast``
sdc           list        SDC files of the mode
liberty       list        Liberty files of the corner, globs expanded
spef          string      SPEF now in use (the start's, later the tool's own)
pid           integer     process id of its worker
============  ==========  ======================================================

4.2  Violation
--------------

A violation is a check that fails at the start, keyed by kind, pin and
scenario. Timing kinds carry a slack, which fails when negative, and
electrical kinds an excess over the limit, which fails when positive.

============  ==========  ======================================================
Field         Type        Contents
============  ==========  ======================================================
id            integer     identifier
kind          string      ``setup``, ``hold``, ``max_delay``, ``min_delay``,
                          ``recovery``, ``removal``, ``slew``, ``capacitance``
                          or ``fanout``
pin           string      endpoint pin for timing kinds, driver or load pin for
                          electrical kinds
scenario      string      scenario name
startpoint    string      startpoint of the worst path (timing kinds), else null
limit         float       the limit (electrical kinds), else null
start         float       slack or excess at the start
now           float       slack or excess in the output's own extraction
status        string      ``fixed`` (now meets) or ``left``
fixed_by      list        ids of the changes that act on it
reason        object      ``{code, figures}`` for a violation left (section 14),
                          else null
============  ==========  ======================================================

4.3  Edit
---------

An edit is the unit that workers apply and the change list records. Every
insertion takes a cell of one input and one output.

=========  =============================================  ==========================
op         Fields                                         Action
=========  =============================================  ==========================
swap       instance, master                               replaces the master in place
insert     instance, master, net, from_net, loads, x, y,  new cell with its input on
           orient                                         from_net and its output on
                                                          the new net, which takes
                                                          the load pins
remove     instance                                       removes a cell of one input
                                                          and one output, or a clone;
                                                          its loads return to its
                                                          input net, a clone's to its
                                                          source's output net
move       instance, x, y, orient                         moves a cell the tool
                                                          inserted, or a start cell
                                                          along its row for a
                                                          resize with shifts
swap_pins  instance, pins                                 exchanges the nets of two
                                                          input pins of the instance
clone      instance, master, source, net, from_net,       new copy of the cell source,
           loads, x, y, orient                            its inputs on the nets of
                                                          the source's same pins and
                                                          its output on the new net,
                                                          which takes the load pins
                                                          of from_net
=========  =============================================  ==========================

A remove edit acts on a cell that the tool inserted or cloned, and on a
start buffer or inverter only for ``buffer_removal`` (section 11.4.4). A move
edit of a start cell keeps its row and orientation (section 11.4.6). The
``pins`` of a swap_pins edit are two input pins of one instance, and the edit
is its own inverse. For a clone, ``from_net`` must be the net on an output
pin of ``source``, and the clone's pin of the same name drives ``net``. Any
other output of the clone is left open. The master of a clone has exactly the
pins of the source's master.

A new instance is named ``eco_rROUND_ID_K`` and its output net
``eco_rROUND_ID_K_n``, where ID is the change and K counts the cells of the
change from 0. A setup candidate tried together with a hold delay (section
11.2) keeps its own number, and the delay takes the next K. Locations are the
lower-left corner of the cell.

4.4  Candidate
--------------

A candidate is a proposed change, tried before it is accepted.

============  ==========  ======================================================
Field         Type        Contents
============  ==========  ======================================================
id            integer     identifier, kept by the change it becomes
kind          string      ``vt_swap``, ``resize``, ``buffer``, ``delay``,
                          ``load_split``, ``pin_swap``, ``clone``,
                          ``downsize``, ``buffer_removal``, ``flop_resize``
                          or ``cut``
parts         list        kinds of its parts, when a setup candidate carries a
                          hold delay (section 11.2), or the lever of each edit
                          of a ``cut`` (section 11.2.1)
edits         list        edits, in order
targets       list        ids of the violations it repairs
nets          list        nets whose driver, loads or wiring it changes
estimated     list        nets whose parasitics it estimates (section 9)
gain          object      predicted TNS recovered in each scenario, ps
                          (section 11.2)
cost          object      ``{area, leakage}``
score         float       rank in the setup queue (section 11.2)
sites         list        ``{row, site, width}`` it occupies
gcells        list        ``[i, j, layer]`` its new wiring crosses
status        string      ``queued``, ``accepted`` or ``rejected``
reason        object      why it was rejected, as in section 14
touches       object      ``{instances, nets}``, its edit lists (section
                          11.2.1), once it has been considered for a batch
============  ==========  ======================================================

4.5  Change
-----------

A change is an accepted candidate, a revert or a drop.

============  ==========  ======================================================
Field         Type        Contents
============  ==========  ======================================================
id            integer     identifier
round         integer     round that made it
kind          string      a candidate kind (section 4.4) or ``revert``
edits         list        edits, in order
parts         list        the lever of each edit of a ``cut``, and of each edit
                          of a revert of one
reverts       integer     id of the change it undoes (kind revert), else null
cause         string      ``worsened``, ``route`` or null (kind revert)
targets       list        ids of the violations it repairs
instances     list        instances it added
nets          list        nets it added
cost          object      ``{area, leakage}`` as measured after it
status        string      ``kept``, ``reverted``, ``dropped`` or ``discarded``
                          (its round was left out by the fall-back)
============  ==========  ======================================================

4.6  Ledger
-----------

The ledger holds one record for area and one for leakage (section 10).

============  ==========  ======================================================
Field         Type        Contents
============  ==========  ======================================================
start         float       figure of the start
limit         float       allowance, as an amount over the start
hold_reserve  float       part of the allowance still kept for hold
spent         object      amount spent by ``electrical``, ``setup`` and ``hold``
by_kind       object      amount spent by each change kind
now           float       figure of the output
refused       object      candidates refused by this budget, by repair
============  ==========  ======================================================

4.7  report.json and report.txt
-------------------------------

report.json is one JSON object with the keys below.

===========  ===================================================================
Key          Contents
===========  ===================================================================
tool         version, command line, configuration path, start time (UTC,
             ISO 8601), run time
status       exit status, message, failed steps (``{step, round, detail}``)
inputs       SHA-256 of every input file, start digests, start cell count,
             area and leakage
scenarios    list of Scenario
protected    clock-network counts by mode, synchronizer chains (first, last,
             kind, registers, listed or found), configured objects, false-path
             counts by mode
summary      for each scenario, start and end WNS, TNS, hold-type count and
             electrical count
violations   list of Violation
changes      list of Change
ledger       Ledger
rounds       for each round its number, kind, setup draws, trials,
             candidates, stop (section 7.1), accepted, reverted
             and dropped counts, route attempts, released nets, moved nets,
             moved clock nets, DRC markers left, guard bands used, estimate
             error by corner (count, the endpoint sides left out as reached
             through a clock net alone under ``clock_only``, quantile,
             largest, and the ten endpoint sides and the ten changed nets of
             largest error with their predicted and measured values),
             coupling error by corner (count, quantile, largest), fitted
             factors by corner, the port factors by corner
             (``port_factors``, k_r, k_c and the count of the port fit set),
             the setup candidates tried and left out by kind
             (``setup_trials``, below), the failed trials timed again
             with the guard band path by path and those of them that
             then passed (``path_guard``, ``trials`` and ``passed``,
             section 8),
             result (good or not), run time, the levers
             refused for front-end markers by kind (section 12.2), and for
             each deck check (section 12.1) its attempt, seconds, new
             markers, tiles and start tiles checked, and under ``seconds``
             the time of the round's steps: ``repair``, ``routes`` (for each
             attempt its number, ``total`` and the steps ``def``,
             ``scratch``, ``load``, ``check`` and, with the deck check,
             ``deck``), ``deck``, ``recheck``, ``settle``, ``extract`` and
             ``timing`` (reading the SPEF and timing every scenario),
             and the waits for the turn of section 12.3: ``turns`` (for
             each scratch session its ``step``, ``attempt``, ``session``
             and ``wait``), their sum ``turn``, and ``turn`` in each
             route attempt
output       round of the output database, fall-back taken or not, discarded
             rounds, output paths and digests, and under ``moved`` the start
             cells that the output holds elsewhere than the start (count,
             largest displacement in um and in sites, the bound of section
             11.4.6 in sites and in um, and each cell's start and final
             place)
resources    peak memory of each worker, number of routes, run time by step,
             and under ``turn`` the lock file or ``off``, the number of
             sessions that took the turn and their wait (``wait_s``)
===========  ===================================================================

The ``setup_trials`` entry of a round holds, for each candidate kind that
setup repair tried or left out in the round, the counts below. A candidate
is counted once, however many trials its batch and their halves took, so
``trialled`` is the sum of ``accepted``, ``worse``, ``met``, ``wns``,
``no_gain`` and ``error``. The coordinator log's line for each setup draw
gives the same counts for that draw.

============  ==================================================================
Count         Candidates of the kind
============  ==================================================================
trialled      that went into at least one trial of the round
accepted      kept, alone or with a hold delay (section 11.2)
worse         rejected with a failing endpoint or pin made worse than its start
              by more than the tolerance (section 8)
met           rejected with an endpoint or pin that met at the start failing,
              and none made worse
wns           rejected on the setup WNS of a scenario alone
no_gain       rejected for the TNS that the trial recovered or lost (section
              11.2)
error         rejected because the workers could not apply an edit
guarded       of those counted as worse or met, the ones whose trial passes the
              rule of section 8 with the guard band, coupling guard and
              capacitance guard taken as zero
left_out      left out before any trial (section 11.2.2), as an object of
              counts by reason code
============  ==================================================================

report.txt holds the same figures in plain text, at most 100 columns wide. It
begins with the status line, then gives one table of the scenarios with start
and end WNS, TNS, hold-type count and electrical count, the ledger, and one
line a round followed by one line of its step times and, where setup
candidates were tried or left out, one line of their counts by kind and of
the trials of every repair that were timed again path by path. The violations left follow, grouped by reason with their
figures, then the change counts by kind and round, and last the output
round, the start cells moved with their largest displacement against the
bound, and the output paths and digests.


5  Worker protocol
==================

The coordinator starts every worker as ``openroad -python -no_init -no_splash -exit``
on the tool's worker script, with the role in the environment variable
``TREGARON_WORKER`` (``scenario`` or ``layout``). Requests go to the worker's
standard input and replies come back on its standard output, one JSON object
a line in UTF-8. At start the worker moves OpenROAD's own output to its log
file (``logs/WORKER.log`` in the output folder), so that nothing else reaches
the reply stream, and then sends a ready reply with id 0, whose result holds
its role, the protocol version 1 and the OpenROAD version.

A request and its reply hold the fields below.

=========  =======  ============================================================
Field      Type     Contents
=========  =======  ============================================================
id         integer  request number, rising, repeated by the reply
cmd        string   command name (request)
args       object   arguments (request)
ok         boolean  true on success (reply)
result     object   result, when ok (reply)
error      object   ``{code, message, detail}``, when not ok (reply)
seconds    float    time spent on the request (reply)
rss_gb     float    peak resident memory of the worker so far (reply)
=========  =======  ============================================================

The error codes are listed below. After an ``internal`` error the worker
exits.

===========  ===================================================================
Code         Meaning
===========  ===================================================================
bad_request  unknown command, or missing or malformed arguments
bad_input    a user input fails a check during ``load`` (section 15)
not_found    a named instance, net, pin or master does not exist
state        the command does not fit the worker's state (a trial already open)
tool         OpenROAD reported an error, whose message id is in detail
internal     the worker script failed
===========  ===================================================================

Each request has a time limit from ``[limits]``: ``load_s`` for load,
``route_s`` for route, ``extract_s`` for extract and ``command_s`` for the
rest. A worker that passes its limit, exits without a reply, writes a line
that is not JSON or reports more memory than its limit is stopped by SIGTERM
to its process id, then SIGKILL after 10 s. The run then ends with status 1,
after writing the outputs from the last good database.

5.1  Scenario worker
--------------------

A scenario worker holds the database, the mode's SDC and the corner's Liberty
and SPEF. Its commands are listed below.

================  ======================================  =======================================
Command           Arguments                               Result
================  ======================================  =======================================
load              database, liberty, sdc, spef, mode,     counts of instances, nets and
                  corner, threads                         endpoints; clocks with period,
                                                          sources and master; min and max
                                                          set_load (fF) of each output port
                                                          that the SDC gives one
read_spef         spef                                    annotated net count; unknown and
                                                          unannotated nets (a ``tool`` error if
                                                          either is not empty)
violations        none                                    every failing check of the nine kinds:
                                                          kind, pin, value, limit, slack or
                                                          excess, startpoint; worst for each
                                                          pin and kind
slacks            pins (list or ``all``)                  for each endpoint, ``max`` and ``min``
                                                          as ``[slack, kind]``, the worst setup,
                                                          max-delay or recovery check and the
                                                          worst hold, min-delay or removal check
pin_slacks        pins                                    worst ``max`` and ``min`` slack of the
                                                          paths through each pin
paths             endpoint, side (``max`` or ``min``),    paths with startpoint, kind, slack,
                  count                                   clocks, exception and stages (pin,
                                                          instance, master, net, edge, arrival,
                                                          delay, slew, load, fanout, clock flag)
electrical        pins                                    slew, capacitance and fanout of each
                                                          pin, each as ``[value, limit]``
target_slacks     endpoints, window (ps for each          the subgraph of section 11.2.1: for
                  endpoint)                               each pin in it, the least over the
                                                          targets of its slack toward the target
                                                          alone less the target's worst slack and
                                                          window (``margin``, at most zero), its
                                                          slack toward the targets, its max slew
                                                          ``[rise, fall]`` (ps) and, at a driver,
                                                          its net's max load (fF); the arcs
                                                          between its pins as ``[from, to]``;
                                                          each target's worst slack; the number
                                                          of cone pins read
cell_delay        master, from, to, slew, load            delay and output slew, rise and fall,
                                                          from this corner's Liberty
cell_delays       queries (list of cell_delay arguments)  the cell_delay result of each query, or
                                                          null where the arc is not found
clock_network     none                                    the mode's clock pins, nets and
                                                          instances, and each generated clock's
                                                          master and divider cells
leakage           instances (list or ``all``)             standard-cell leakage in total and for
                                                          each listed instance
net_rc            nets                                    wire capacitance and total resistance
                                                          of each net in the current SPEF
trial             edits, parasitics, neighbours           opens a trial, and gives the slacks of the
                                                          endpoints in the cones of section 8,
                                                          the endpoints of set A reached through
                                                          a clock net alone (``clock_only``),
                                                          those of set A in the cone that
                                                          defines set B (``near``), electrical
                                                          values of the pins in them, and area
                                                          and leakage change
guarded_slacks    pins, guard_ps                          in an open trial, the max slack of each
                                                          endpoint with the max Elmore delay to
                                                          every load of each net that the trial
                                                          estimates raised by guard_ps; the
                                                          count of nets so raised. The trial's
                                                          estimates are set back before the
                                                          reply
undo              none                                    closes the trial, undoing it; digest
commit            none                                    closes the trial, keeping it; digest
apply             edits                                   applies edits without a trial; digest
digest            none                                    netlist digest
quit              none                                    empty; the worker exits with status 0
================  ======================================  =======================================

In ``trial``, ``parasitics`` gives for each estimated net a driver pi model
``[c2, rpi, c1]`` (``pi``) and the Elmore delay to each load pin
(``elmore``) for max analysis, the same for min analysis (``pi_min`` and
``elmore_min``), and the wire's own capacitance in each analysis (``wire``
and ``wire_min``), all computed for this worker's corner and, at a port load,
its mode's SDC (section 9).
Without ``pi_min`` the max model serves both analyses. ``neighbours`` lists
the untouched nets whose wiring shares GCells with the new wiring, whose
fanout endpoints are reported apart. The edits of ``trial`` and ``apply``
may use every op of section 4.3, and ``undo`` gives each net that an edit
connected the parasitics it had before the trial, its ports' delays included.

5.2  Layout worker
------------------

The layout worker holds the database that will be written. Its commands are
listed below.

================  ======================================  =======================================
Command           Arguments                               Result
================  ======================================  =======================================
load              database, lef, rcx_rules,               counts of instances, nets and rows;
                  route_layers, route_margin,             database units per um; unrouted nets
                  route_iterations, threads, deck,
                  turn
netlist           none                                    instances (name, master, class, pin to
                                                          net), nets (driver, loads), ports
                                                          (direction, net, and the centre of
                                                          the first placed pin, or null)
masters           none                                    each master's LEF class, size in sites,
                                                          pins with direction, use and SHA-256
                                                          of the pin's own shapes, and SHA-256
                                                          of all its pin shapes
sites             none                                    site size, rows, placed cells with
                                                          status, blockages and macro halos
                                                          (section 12)
congestion        none                                    GCell grid, and usage and capacity of
                                                          every GCell and layer
steiner           nets with driver and load positions     Steiner length, tree edges and path
                                                          length to each load
gcell_nets        gcells                                  nets with wiring in those GCells
apply             edits                                   applies edits; digest, and the lower-left
                                                          corner and orientation of every cell
                                                          that a swap or move edit named
remove_fill       boxes                                   free cells removed from the boxes
legalize          instances, max_displacement             final place of each listed instance;
                                                          those that found none
release           nets                                    wiring of the nets removed
route             attempt, nets, restored (optional)      routed and released nets, markers and
                                                          opens of the check, the router's own
                                                          markers, seconds of each step, the
                                                          window (boxes, share of the core, held,
                                                          removed and flattened nets and cells),
                                                          and the deck check's counts, seconds
                                                          and ``noted``, the count of shapes
                                                          noted for each net (section 12.1), and
                                                          ``turns``, the wait of each scratch
                                                          session (section 12.3)
restore           nets                                    nets given back the wiring kept for them
                                                          before their first route or release,
                                                          those with the pins it was made for
recheck           nets                                    the route check run again on the nets'
                                                          wiring as it stands, whose markers
                                                          replace those of the last route;
                                                          ``turns``
check_routes      nets                                    for each net its markers (rule, layer,
                                                          box, and source ``deck`` for those of
                                                          the deck check), open flag and
                                                          blocking nets
check_deck        nets                                    the deck check of the nets' wiring as
                                                          it stands and of the shapes noted in
                                                          the round: its markers with their
                                                          nets, counts, ``noted`` and seconds
fill              masters                                 fillers placed
moved_nets        none                                    nets outside the round's changed and
                                                          released sets whose wiring differs from
                                                          before the round; clock nets among them
extract           corners (name, index, spef path)        SPEF written for each corner; ``turns``
digest            none                                    netlist and wiring digests
write             database, verilog                       paths; netlist and wiring digests
quit              none                                    empty; the worker exits with status 0
================  ======================================  =======================================

A port's position is the centre of the bounding box of its first placed pin
(a BTerm pin whose placement status is neither NONE nor UNPLACED) in um. A
port without one on any net but a power or ground net is bad input
(section 15).

The ``turn`` argument of load holds the lock file and the Python that starts
the sessions of section 12.3 (``{lock, python}``). It is given unless
``run.turn_lock`` is off, and without it no session takes the turn.

The ``deck`` argument of load is given when ``layout.deck_check`` is on. It
names the deck, the technology file, a Python interpreter with KLayout's
module (``$PYTHON_EXE``), the work folder (``work/deck`` in the output
folder), the start database and the number of cores. Load fails with a
``tool`` error when KLayout or the module does not run. When the database
loaded is the start, load writes the start's shapes to the work folder (section
12.1), with a stamp file that holds the SHA-256 of the start database, and
any later load finds them there. Shapes whose stamp is missing or holds
another digest, as a killed run can leave, are written again. The start's
markers that the checks find (section 12.1) are kept in the work folder
beside a stamp of the start's, the deck's and the technology file's
SHA-256, and are thrown away when that stamp differs or the shapes are
written again. The run's end removes the shapes, the markers and both
stamps. A run whose input checks then
fail removes every folder that this load made.

5.3  Digests
------------

The netlist digest is the SHA-256, in hex, of the UTF-8 text of the lines
below, each ended by a line feed and sorted by byte value.

- ``I NAME MASTER`` for every instance, except those of LEF class CORE SPACER,
  CORE WELLTAP and ENDCAP.
- ``C INSTANCE PIN NET`` for every connected signal pin of those instances.
- ``P PORT DIRECTION NET`` for every top-level port.

The wiring digest is made the same way from ``X INSTANCE X Y ORIENT`` for
every placed instance, fill and taps included, and from ``W NET LAYER XLO YLO
XHI YHI`` for each wire and ``V NET VIA X Y`` for each via of every signal
and clock net, in database units. Special nets are left out. A net's own
wiring digest, used for the moved-net count, is made from its W and V lines
alone.

The coordinator compares the netlist digests of every scenario worker after
each committed batch, and that of the layout worker after it applies the
round's changes. A difference is a failed step of the tool's own.


6  Protected objects
====================

Protected objects are found at load and never edited or moved. They are
listed below.

==========================  ====================================================
Object                      How it is found
==========================  ====================================================
clock network               in each mode, every pin, net and instance from each
                            clock source, through buffers, inverters, clock
                            gates, muxes and other cells, up to the clock pins
                            of registers and macros, with the mode's case
                            analysis. A generated clock adds its divider
                            register and the cells and nets from it to the
                            clock's source pin. The union over modes is
                            protected.
synchronizer registers      every register of a chain of ``[[synchronizer]]``
                            or of a chain that the structural search finds
between stages              every cell and net from the first stage's output
                            to the last stage's data input
configured objects          ``protect.instances`` and ``protect.nets``, and
                            objects that the SDC marks dont-touch
macros and physical cells   instances of LEF class BLOCK, CORE SPACER, CORE
                            WELLTAP and ENDCAP
==========================  ====================================================

A chain is traced from each register that ``first`` matches, through its
output along buffers and inverters alone, to the data input of the next
register, for ``stages`` registers. Inverters are transparent because ASAP7's
only flop with an asynchronous reset has just a QN output. The last register
must match ``last``, and every stage but the last must feed only the next
stage. The data input of a ``data`` chain's first stage is driven, through
buffers and inverters alone, by an input port or by a register of a clock
with another master. A ``reset`` chain's first stage has its data input tied
to a constant and its asynchronous set or reset pin in the fanout of a reset
input port. A listed chain that fails these tests is bad input.

The structural search applies the same tests to every register of the block.
A chain that it finds and the configuration does not list is protected and
reported in report.json under ``protected``.

The net into a chain's first stage is not protected, so that its slew and the
crossing's max- and min-delay limits can be repaired there. It may take
buffers and delay cells under the acceptance rule of section 8, which keeps
the crossing's limits. The first-stage register itself is never swapped,
resized or moved. Paths that a mode's SDC declares false are
never a repair target in that mode, and the timer does not check them there.


7  Rounds
=========

A run is a short series of rounds. A wiring round repairs on the current
parasitics and ends with one ECO route and one extraction. The wire-free round
comes last and makes only changes that need no new wiring, so its timing is
exact on the existing SPEF. Every round takes the steps below. The wire-free
round skips steps 5 and 6.

1. Collect. Every scenario worker reports its violations, and the coordinator
   merges them by pin. Round 1 also fits the estimate (section 9).
2. Electrical repair (section 11.1).
3. Setup repair (section 11.2), after the hold reserve is set (section 10).
4. Hold repair (section 11.3).
5. Place and route. The layout worker applies the round's changes, removes
   fill where new, resized and shifted cells go, legalizes the new cells with
   every other cell locked, shifted ones included, routes, checks and fills
   (section 12).
6. Extract and compare. The layout worker extracts every corner, the scenario
   workers read the new SPEF, and every endpoint and pin is compared with the
   start by the rule of section 8. The guard bands and the estimate are
   measured again (section 9), and the round's database is written to work/.

A database is good when its own extraction passes that comparison. A change
of a round whose database is not good is offending when the failing endpoint
or pin lies in its cones (section 8). The next wiring round reverts every
offending change before it repairs. The wire-free round makes Vt swaps
between masters with equal pin shapes, and reverts of earlier Vt swaps, and
it may mend the newest database in this way.

A revert, and a drop after a failed route (section 12), also undoes every
kept change applied after it on the same cells, and these changes are undone
newest first. Each cell then returns to the state it had before the first of
them. Two pin swaps on one cell that share a pin (B with CI, then A with CI)
leave a third arrangement of the pins when undone in the order they were
made, which no trial has timed and whose nets no kept change names.

Reverting a pin swap, clone, resize or buffer needs a route, so where the
offending changes are not all Vt swaps, the wire-free round repairs forward
instead. Every endpoint side that the newest database leaves worse than at
the start is then judged during the round against its value in that
database, and the round's setup WNS against the lower of the start's and
that database's. An endpoint that met at the start and fails in that
database is drawn and estimated like a violation of the start. Only
endpoint sides may be relaxed in this way; a database with an electrical
failure, or one whose routes still failed, is not repaired forward. The round's
own output is compared with the start as every round's is.

The output is the newest database that is good after the wire-free round. If
the newest wiring round's database can neither be mended nor repaired
forward to a good database, the run falls back to the newest good database
before it, or the start, runs the wire-free round again on it, and reports
every change of the discarded rounds with status ``discarded``.

7.1  Counted work
-----------------

The repair of a round is bounded by counted work, so that two runs with the
same inputs and configuration make the same decisions and write byte-equal
change lists, whatever the machine's load, the worker thread counts and the
Python hash seed. The counts and the stop that each gives are listed below.
The round's ``stop`` in report.json is the first of them reached, or
``wall_clock`` whenever the wall-clock limit cut any repair of the round.

==============  ==========================  ====================================
Stop            Count                       Effect
==============  ==========================  ====================================
``converged``   none                        a draw accepted nothing, or no
                                            setup endpoint fails
``draws``       ``repair.draws``            no further setup draw starts
``trials``      ``repair.trials``           no further setup batch is tried;
                                            the trials of every repair count
``candidates``  ``repair.candidates``       no further setup draw starts; the
                                            candidates of every repair count
``wall_clock``  ``limits.repair_s``         electrical, setup and hold repair
                                            stop where they stand
==============  ==========================  ====================================

The electrical and hold repairs work through lists fixed at the round's
start, so the counts do not stop them. The wall-clock limit is a safety stop
only. When it binds the coordinator log says so, and no figure of the README
may come from such a run. The setup endpoints that a count leaves failing
get the reason ``work_limit`` with the count reached, and those left by the
wall clock ``time_limit``, where the last round leaves them.

Every merge of worker replies is made in a fixed order: scenarios in the
order of the configuration (modes, then corners), then pins, nets or
instances by name. Ties in any ranking are broken by name or by the
candidate's number, which is given in the order candidates are built, and
no order comes from the arrival of replies, from iteration over a set of
names or from the database's internal ids. New cells and nets are named by
the rule of section 4.3, from these numbers alone.


8  Acceptance
=============

Let S0 be a check's value at the start of the run and S its value now, in one
scenario. For an endpoint the value is its worst slack on each side, the max
side covering setup, max-delay and recovery checks, and the min side hold,
min-delay and removal checks. For an electrical pin it is the excess over each
limit. A change is accepted only if, in every scenario and on both sides, the
rule below holds, where t is ``tolerance_ps``.

- An endpoint that met its limit at the start still meets it (S ≥ 0).
- A failing endpoint is no worse than its start by more than t
  (S ≥ S0 − t).
- The scenario's setup WNS is no worse than at the start, with no tolerance,
  because the WNS bar has none.
- An electrical pin within its limit at the start is still within it. One
  over its limit is not further over, with t allowed on slew alone. A pin of
  a new cell counts as within its limit at the start.

Because every value is compared with the start and not with the state before
the change, t holds for the whole run and small losses cannot add up.

A trial checks two sets of endpoints. Set A is the fanout cone of every net
whose driver, loads or wiring the candidates change, every net of a cell
that a shift moves among them. A swap of a cell with a
clock pin (a register, latch or macro) changes the load on the clock net at
that pin, so set A also holds every endpoint launched or captured by a cell
whose clock pin is on that net: the fanout cone of the cell's outputs and the
cell's own input pins that are endpoints. Set B is the fanout cone of every
untouched net with wiring in a GCell that the candidates' estimated wiring
crosses, less the endpoints that set A reaches through a data net, so that
an endpoint of set A reached through a clock net alone may stand in set B
as well. In set A, where any candidate of the trial
estimates a net, the predicted value of every endpoint is first reduced by
the guard band of the scenario's corner before the rule is applied. Where
the trial then fails, the guard band is taken path by path on the max side:
the scenario worker times each failing endpoint again, or every endpoint of
set A where the scenario's setup WNS failed, with the max Elmore delay to
every load of each net that the trial estimates raised by the guard band
(``guarded_slacks``, section 5.1). With S the predicted max slack, g the
guard band, c the coupling guard and G that slack, the endpoint's max side
is taken as max(S − g, min(S, G)), or as max(S − g, min(S, G, S − c))
where it met its limit at the start and lies in the cone that defines set
B, so that an endpoint of a Vt swap in the same batch, which lies behind no
estimated net, still gets a margin for the coupling of the new wiring. A
path that crosses an estimated net so loses the guard band, and one that
crosses none keeps its predicted slack. A path that crosses two estimated
nets would lose the guard band twice, and a raised Elmore delay also slows
the slew at the load, so G can lie below S − g, which bounds it. Because
the value is never below S − g, only a trial that fails is timed again, and
the outcome is that of timing every endpoint so. The min side keeps the whole guard band,
because a wire delay cannot be lowered by more than it is. An endpoint
that is in set A only through a clock net is the exception. Its change comes
from the clock pin's capacitance in Liberty, on a clock net that keeps its
wiring, so it is exact but for coupling. It gets no guard band, and where it
lies in the cone that defines set B, each side that met its limit at the
start is reduced by the coupling guard. In set B, the current value of an endpoint that
met its limit at the start is reduced by the coupling guard, while one that
failed at the start is checked after extraction only. Electrical pins of
estimated nets are checked with slew raised by the guard band and
capacitance raised by the capacitance guard. After extraction the rule is
applied to every endpoint and pin of the block without guards.

Candidates whose edit lists do not meet (section 11.2.1) and that share no
site or GCell are tried together in batches of ``rounds.batch``. A batch that fails the rule is split in halves,
and each half is tried again, until the offending candidates are found. The
passing halves are committed, and an offending candidate is rejected with
the reason ``would_worsen``.


9  Estimate and guard band
==========================

The parasitics of a changed net are estimated until the next extraction. The
layout worker builds the net's rectilinear Steiner tree over its pin positions
(pin-shape centres, the chosen site for a new cell, or the new place of a
cell that a shift moves). A top-level port is a pin of its net at the centre
of its placed pin (section 5.2), as the driver of an input port's net and as
a load of an output port's net. Each tree edge of length l is a lumped RC with
R = k_r · r · l and C = k_c · c · l, half of C at each end, where r and c are
the signal wire R and C per um from ``wire_rc``, and k_r and k_c are factors
fitted for each corner. Each load pin adds its capacitance from the corner's
Liberty at its node, with the master that the candidate gives a new or
swapped cell. A port load adds the min and max set_load of the scenario's
SDC, and nothing where the SDC sets none, so a net that ends at a port is
reduced once for each load that the scenarios give it. A split, wire cut or
hold delay moves only cell pins, because a port moved onto a new net is
written to Verilog as driven by both nets. A net that ends at a port is
therefore not cut, and a hold violation whose only free pin is a port is
left as ``port_only``. The Elmore delay to each load and a
driver pi model, reduced from the same tree by the method of O'Brien and
Savarino, go to the scenario workers with the trial.

The timer takes a pi model as the driver's whole load, pins included, and
times a net whose model is smaller than its pins' capacitance as pins
alone, with no wire. A model of the wire alone therefore loses the loads'
pins, and every small net its wire. The timer's min analysis reads the
lower end of a pin's capacitance range and its max analysis the upper end
(0.39 and 0.68 fF for the input of HB4xp67 at SS), so each net is reduced
twice, once with each end, and each analysis gets its own model. The
capacitance guard compares the wire's own capacitance, k_c · c · L with the
k_c of the max analysis, with the extracted one.

At load the fit set is every signal net of the start outside the clock
network with 2 to 16 pins, no port and a Steiner length L of at least 2 um.
For each corner, k_c is the sum over the fit set of each net's total
capacitance in that corner's SPEF divided by the sum of c · L, and k_r is the
sum of each net's total resistance divided by the sum of r · L. After each
extraction the factors are fitted again on the nets of the fit set that the
round changed, when there are at least 50 of them, and are kept otherwise. A
net to a port runs straight to the die edge and fits far lower factors than
the rest, so it is left out of that fit. At load, the start's signal nets
outside the clock network with 2 to 16 pins, a port and a Steiner length of
at least 2 um (the port fit set) are fitted apart in the same way for each
corner, and those port factors are kept for the run. A net to a port, whatever
its pin count and length, is reduced for the max analysis with the larger of
the two values of k_r (port fit and main fit) and, apart, the larger of the
two values of k_c, and for the min analysis with the smaller of each, so that
its estimate errs late for setup and early for hold. Where fewer than 10 nets
are in the port fit set, the min analysis of a net to a port takes no wire
(its pins and port loads alone) and the max analysis takes the main factors,
since so few nets fit no factor of their own.

The guard bands come from the measured error of the estimate. The round's set
A is the union of the set A of every trial that the round kept. After a wiring
round's extraction, for every endpoint e of that set and every scenario s, the
error is \|R(e, s) − P(e, s)\|, where P is the slack predicted at the end of
the round's repair and R the slack after extraction. In each scenario s, an
endpoint that every kept trial holding it reached only through a clock net
(section 8) is left out, because it never takes the guard band and its error,
near zero, would lower the quantile for the endpoints that do. The guard band
of a corner for the next round is the nearest-rank quantile ``guard_quantile``
(q) of the errors of all scenarios at that corner. With the n errors sorted
from the smallest, it is the one of rank ⌈q · n⌉. When n is below
``guard_samples`` the previous value is kept. The coupling guard is measured
the same way over the endpoints of the round's set B that lie in no set A of
the round, with P the slack before the round's repairs (after the reverts that
open it, whose estimated timing P then holds), because the round's own edits
move the others. The capacitance guard is measured over the changed nets, with
the estimated and extracted wire capacitance. Round 1 uses the configured
values at every corner, and the wire-free round uses zero, because its timing
is exact.


10  Budget ledger
=================

The ledger counts standard-cell area and standard-cell leakage at the fast
corner exactly as section 16 defines them, for the start and after every
change, from the LEF and the fast corner's Liberty. The timer's own leakage
power, which weighs each state's leakage by the pins' activity, is not used,
because it differs from the figure that the bar is judged on.
The allowance L of each budget is its start figure times ``area_pct`` or
``leakage_pct`` over 100. Reverts and drops give back what their change cost.

Electrical and hold candidates are accepted only while the total spent plus
their cost stays within L. Setup candidates are accepted only while the total
spent plus their cost stays within L − max(0, h · L − H), where h is the
budget's hold share and H what hold repair has spent so far in the run. The
part of the hold reserve that hold has not used is therefore never available
to setup. A candidate that would cross its limit is rejected before its trial,
with the reason ``area_budget`` or ``leakage_budget``.

The default hold shares are 40% of the area allowance and 10% of the leakage
allowance. Hold repair spends area and little leakage. A delay cell such as
HB1xp67 in RVT takes 0.058 um² and leaks 28 to 37 pW at FF, whereas setup
repair spends mostly leakage, since a Vt swap costs no area and raises a
cell's leakage 7 to 80 times. Hold must end at zero apart from unfixable
pins, while setup need not, so hold is given the larger share of the budget
that it actually uses.


11  Repairs
===========

11.1  Electrical
----------------

A net over a slew, capacitance or fanout limit is repaired at its driver. The
driver is resized in place to the smallest stronger master of the same
function that fits (section 11.2). Otherwise the loads are split into two to
four clusters by position, and each cluster away from the driver is put
behind a new buffer placed near its centre. A long net is buffered along its
Steiner tree. Violations on clock nets and inside synchronizer chains are
left with their reason.

11.2  Setup
-----------

Setup candidates are drawn from the cells of every failing path in every
scenario, including max-delay and recovery paths. They go into one global
queue ranked by score, the predicted TNS recovered over all failing endpoints
and all scenarios divided by the cost, where the cost is the candidate's
leakage over the leakage allowance plus its area over the area allowance (at
least 10⁻⁶). Ties go to the lower id. A cell shared by many failing
endpoints therefore comes first, and WNS is a limit that must not worsen
rather than the order of work.

The predicted gain needs no trial. For each candidate the saving on its own
path stage is read from each corner's Liberty at the stage's input slew and
output load, as timed at the start of the repair: a swap or resize with the
new master, a buffer with the driver's own master at the load it keeps (the
share of the net's loads left on the driver, or 0.3 of the load when a long
wire is cut). The gain in a scenario is the sum, over the failing endpoints
whose paths pass through the cell, of the smaller of that saving and the
endpoint's negative slack. A candidate with no saving is dropped. The change
of input capacitance seen by the stage before, and any other effect, is left
to the trial, apart from the losses on side paths of section 11.2.2, which
can leave a candidate out before it is queued.

Candidates are then tried in batches in queue order (section 8). A setup
batch holds at most ``rounds.batch`` candidates, and fewer where the
round's members fail often: with a members accepted and r rejected so far
in the round, the limit is the nearest integer to 1/sqrt(q), where
q = (r + 1)/(a + r + 64), and never less than one. A failing member costs
about two trials for each halving of its batch, so where one member in
four fails, batches of two take fewer trials than batches of 32. The
candidates of one setup batch share no site or GCell, their edit lists
(section 11.2.1) do not meet, and they may share failing endpoints. A candidate joins a batch only while the
failing endpoints it targets still need at least half of its estimated
saving: its gain counted against each endpoint's negative slack less the
savings of the members before it must be at least half of its gain counted
against the whole negative slack. A batch therefore holds no member that
the estimate already finds redundant.

After a trial the change of every endpoint in the trial's cones is read. A
batch, or a part of it after splitting, is accepted only if it passes the
acceptance rule, recovers at least 0.1 ps of setup TNS for each member,
summed over every endpoint whose worst slack rises, and loses at most
0.5 ps for each member, summed over every endpoint whose worst slack falls
(both counted as TNS, so only failing slack counts). The acceptance rule
alone compares with the start, so without the last condition a batch could
take back slack that an earlier one had recovered. A batch that fails is
halved, and each half is tried in turn. A half that passes is committed
before the next half is tried, so every trial holds every member kept
before it, and the members kept are always the union that the last trial
timed. Two members that each pass alone but fail together are therefore
never both kept: the second is tried on top of the first and rejected.

A candidate's estimate counts an endpoint only where the candidate's
cells lie on every path read to it whose slack, read when the candidates
were drawn, is within 0.5 ps of the endpoint's worst slack as it now
stands, both in the same scenario. A candidate none of whose cells lies on
a path read to the endpoint (a downsized off-path load) is not tested in
this way. Paths are read in each mode's worst scenario alone, so in the
mode's other scenarios the endpoint counts without this test. An array
multiplier's endpoints often have several paths within a fraction of a
picosecond of each other through different cells, where a change on one
path alone recovers nothing. A
change on a better path cannot raise the endpoint's worst slack alone, so
its trial would recover nothing. Such a candidate gains at that endpoint
once the worse paths have been repaired up to its own. With
``setup.near_paths`` off this test is not made, so candidates on parallel
near paths keep their gain and can be drawn into one batch, whose trial
then recovers what none of them recovers alone.

After each batch the gains of the candidates left are computed again from
the slacks as they now stand, so a candidate whose endpoints are fixed drops
out, and a candidate on a cell that an accepted change has edited is
dropped as stale. So is a candidate that rewires a net (a pin swap, clone,
inserted buffer or removal) when an accepted change has rewired the same
net, because its list of loads may no longer hold. An edit that no longer
fits the netlist when it is tried is undone by the workers and the
candidate is rejected, and the run goes on. A trial limit therefore cuts the candidates with the lowest
score, and the removals of section 11.4.4 before any other. When no candidate is left and the draw accepted any, candidates are
drawn again from the failing paths as they then stand, until a draw
accepts nothing or a count of section 7.1 is reached, so that a cell
swapped in one draw can go a flavour further in the next. A candidate
rejected in a round is not tried again in that round. The candidate kinds
are listed below.

============  ==================================================================
Kind          Rule
============  ==================================================================
vt_swap       one flavour step along ``vt_order`` (RVT to LVT, LVT to SLVT),
              only between masters whose pin shapes are equal (same SHA-256
              from ``masters``), with no routing, never to a ``dont_use``
              master and never where section 12.2 refuses it. A path's
              launch register is a candidate like any other cell, its
              clock-to-output arc estimated at a clock slew of 25 ps
resize        a stronger master of the same function that fits at the cell's
              own origin and orientation, with the extra width on free sites
              beside it in the row, or, where none fits there and
              ``setup.shifts`` is set, once the cell and the cells beside it
              shift along the row (section 11.4.6)
buffer        off-path loads of a critical net moved behind a buffer, or a long
              wire cut by a buffer, on free sites within the search radius
============  ==================================================================

Setup repair never draws a ``resize`` of a register, because its clock net
must keep its wiring. It sizes registers by ``flop_resize`` alone (section
11.4.5).
Wiring rounds also draw the kinds of section 11.4 from the same paths, into
the same queue.

A setup candidate whose trial fails only because a hold check breaks on a
short path is tried once more together with a delay cell on that short
path's own segment, which is the net between the last cell that the short
path shares with the failing setup path and its endpoint. It is one candidate,
charged to setup for both parts.

11.2.1  Cut candidates
~~~~~~~~~~~~~~~~~~~~~~

An endpoint of an array multiplier often has many paths within a fraction
of a picosecond of its worst slack, through different cells, and no cell
lies on all of them. A candidate on one such path cannot raise the endpoint,
so the near-path test of section 11.2 gives it no gain. With ``setup.cuts``
set, the tool builds a cut candidate for such an endpoint instead: a set of
cells that together lie on every path within the saving sought of its worst
slack, each with its own lever, tried and charged as one candidate of kind
``cut``.

**Endpoints that get a cut.** At each draw, an endpoint gets a cut when, in
the scenario where its paths are read (its mode's worst scenario, section
11.2), it fails and the paths read to it (its 3 worst) include at least 2
whose slack is within 0.5 ps of its worst, and no cell on all of those near
paths has a lever. A cell has a lever when it is editable (section 6, no
macro) and a ``vt_swap`` or ``resize`` candidate of the draw on it alone
saves at least 0.1 ps on its own stage at the scenario's corner, by the
estimate of section 11.2, and has not been rejected in the round. Each
endpoint is taken once, in the scenario of
its worst slack among the modes' worst scenarios.

**Groups.** The multipliers' top output bits share most of their cones, so
endpoints that get a cut in the same scenario are grouped: two endpoints are
in one group when their near paths share a cell, and groups are joined
through common members. A group holds at most 8 endpoints. A larger group
is divided in order of worst slack, then pin name, into groups of 8 and a
remainder. Each group gets one cut, which targets every violation of its
endpoints.

**Saving sought.** For each target endpoint e of a group, with worst slack
W(e) (negative), the saving sought is s(e) = min(−W(e),
``setup.cut_window_ps``), 2.0 ps by default.

**Subgraph.** The subgraph comes from the scenario worker's
``target_slacks`` command (section 5.1) on the group's endpoints. It traces
the targets' fan-in cone through cell arcs and nets, and stops at register
outputs, input ports and pins without a driver. For a pin p of the cone and
a transition t, A(p, t) is the timer's worst max arrival. For each target
e, the required time toward e alone is R(e, t, e), the arrival at e plus
its max slack at t, and, going back through the cone, R(p, t, e) is the
least R(q, u, e) − d(p, t, q, u) over every arc from p to a cone pin q
and every pair of transitions that the arc times, where d is the arc's max
delay. The slack of p toward e alone is
S(p, e), the least R(p, t, e) − A(p, t) over t. The pin lies in the
subgraph when S(p, e) ≤ W(e) + s(e) for at least one target e, to within
10⁻⁶ ps. Only pins whose slack over all paths is at most the largest
W(e) + s(e) of the group can qualify, because that slack is never more than
S(p, e), so the worker reads arcs and arrivals for those pins alone. Clock
pins and the clock-to-output arcs of registers and latches are left out.

The pin's own slack over every path through it is not used, because a
neighbouring worse endpoint sets it. Where p[31] fails by 40 ps and p[30]
by 25 ps, a compressor adder on both has a pin slack of −40 ps, outside
p[30]'s window of −25 to −23 ps, while its slack toward p[30] alone is
−25 ps, inside it. The subgraph is the union of the near paths of every
target. A pin is in it only if its driver is, so its startpoints are the
register outputs and input ports in it. The pass applies no path exception,
so a false or multicycle path into a target can add pins to the subgraph,
and the trial judges the cut that results.

**Cell graph.** Each cell with a pin in the subgraph is a node, split into
an input side and an output side joined by an arc of the cell's weight. A
net arc of the subgraph from an output pin of cell a to an input pin of
cell b gives an arc of unlimited capacity from a's output side to b's input
side. The source feeds, with unlimited capacity, the input side of every
register whose output is a startpoint and every load of an input port in
the subgraph. The target endpoint pins feed the sink, and the registers
that capture at them are not nodes.

**Weights.** The levers of a cell are its ``vt_swap`` and, in a wiring
round and never for a register, its in-place ``resize``, as section 11.2
builds them. The saving of a lever is the delay saved on the cell's arc from
its input pin in the subgraph to its output pin in the subgraph (the
clock-to-output arc of a launch register, at a clock slew of 25 ps), read
from the Liberty of the group's scenario at the input pin's slew and the
output net's load as ``target_slacks`` gives them, for each output
transition, and the smaller of the two counts. Where a cell has several
such input pins, the smallest saving of them counts. A lever qualifies when
its saving is at least 0.1 ps. The cell's best lever is the qualifying lever
of least cost, its leakage over the leakage allowance plus its area over
the area allowance (at least 10⁻⁶), as in the queue's score. Ties go to the
larger saving, then to ``vt_swap``. The cell's weight is the cost of its
best lever. A cell has unlimited weight, and is never cut, when it has no
qualifying lever or is not editable: every cell of the clock network, every
synchronizer chain, every configured protected instance, a cell with a pin
on a protected net, and every macro.

**Cut.** The cut is a minimum weighted vertex cut between the source and the
sink of the cell graph, found by maximum flow (shortest augmenting paths,
with arcs visited in order of pin name). Of several minimum cuts the one
nearest the source is taken: its cells are those whose input side the
source still reaches in the residual graph and whose output side it does
not. A group whose minimum cut has unlimited weight gets no cut candidate.
A cut of one cell whose edit a candidate of the draw already makes is not
built.

**Candidate.** The candidate has kind ``cut``. Its edits are the swaps of
the cut's cells to their best levers' masters, in order of instance name,
and ``parts`` gives the lever of each edit in the same order (``vt_swap`` or
``resize``). Its nets are every net at a pin of its cells, its sites those of
its resizes, and it estimates the nets of its resized cells as a ``resize``
does. Its cost is the sum of its levers' area and leakage.

Its stage saving at a corner is the least saving of its levers at that
corner, computed as for the weights with that corner's Liberty. Every path
within the saving sought of a target's worst slack passes through one of
its cells, and every other path has at least that much more slack, so the
target rises by the smaller of that saving and s(e). Its gain in a
scenario is, over each failing target in it, the smallest of the target's
negative slack, s(e) and the stage saving at the scenario's corner,
with the near-path test of section 11.2. It is ranked in the one queue by
the score of section 11.2.

A cut is one member of its batch. It is tried, accepted or rejected as a
whole, counts as one member for the gain of at least 0.1 ps that a batch
needs for each member, and is charged to the ledger as one change of kind
``cut``, whose area and leakage by kind appear under ``cut``. A rejected cut
is not tried again in the round, and the reason of a violation left lists
it under each of its cells as a rejected candidate of kind ``cut`` (section
14). The retry with a hold delay of section 11.2 is not made for a cut. In
the wire-free round a cut has ``vt_swap`` levers alone, and a cut whose
levers are all ``vt_swap`` counts as a Vt swap where the wire-free round
mends a database (section 7). changes.tcl writes each edit of a cut with the
procedure of its part, ``eco::vt_swap`` or ``eco::resize``, in a revert as
well. No reason code is added.

**Edit lists and batches.** Every setup candidate, of every kind, lists each
instance and net that it edits, adds or re-pins. Its instances are every
cell that an edit swaps, moves, removes or swaps pins on, every cell that it
adds (insert, clone), a clone's source, every cell whose input pin an insert
or clone moves to the new net, and every cell whose input pin a removal
returns to the removed cell's input net. Its nets are every net at a pin of
each cell that it swaps, moves, removes or swaps pins on, every net of each
cell that it adds, the net that an insert or clone takes loads from, and the
candidate's own nets (section 4.4). A swap changes the input capacitance
that the driver of each of the cell's input nets sees, so the cell's nets
stand for its off-path loads. Two candidates
whose instance lists or net lists meet are never in one batch. No cell is
then changed twice in a trial, and the ledger charges each change once. A
cut C that swaps a NAND2 X to LVT and a ``vt_swap`` S that takes X to SLVT
both list X, so they go to different batches, and after C is kept, S is
stale and is drawn again from X as it then stands. The ledger's total
leakage spent therefore equals, after every committed batch, the leakage of
the current netlist less that of the start, measured as section 10 does.
After a batch, a candidate whose instance list holds a cell that an
accepted change edited is stale, as in section 11.2.

11.2.2  Losses on side paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A candidate can slow paths other than its own. A pin swap moves the other
signal onto the late pin's slower arc, and a resize or clone adds input
capacitance to the net at the cell's input, so that the net's driver slows
every other load of the net. Before a draw's candidates are queued, this
loss is estimated from Liberty at each side pin in each scenario, and a
candidate whose estimate alone shows that the rule of section 8 would refuse
it is left out. It takes no trial and does not count against
``repair.trials``. The side pins and the loss L at each are listed below.

============  ==========================  ==================================================
Kind          Side pins                   Loss L
============  ==========================  ==================================================
pin_swap      the other input Q           the arc from the late pin P to the path's output
                                          pin less the arc from Q, as the saving s of
                                          section 11.4.1 is read
resize        every load of the net at    the arc of the net's driver on the path at its
              the cell's input pin on     output load C + ΔC, less the same arc at C, where
              the path, other than the    ΔC is the capacitance of the cell's pins on that
              cell's own pins             net with the new master less that with the old
clone         as for resize               as for resize, with ΔC the capacitance of the
                                          copy's pins on that net
buffer        every load that the path    the path cell's own arc at C + ΔC less the same
              cell keeps on its output    arc at C, with ΔC the buffer's input capacitance
              net                         less that of the loads it takes, tested only
                                          where ΔC is positive
============  ==========================  ==================================================

Each arc is read from the Liberty of the scenario's corner at the input slew,
output load and output transition of the path that drew the candidate, and
each capacitance is the upper end of the pin's range in that Liberty. A
driver at the start of the path, a register, is read on its clock-to-output
arc at a clock slew of 25 ps, as for a ``vt_swap``. Where Liberty has no
such arc, as for a net driven by an input port, the side pins of that net
are not tested.

In a scenario, let S be the worst setup slack through a side pin and R the
candidate's own slack, the lowest of its target endpoints' slacks and, for a
pin swap, of the slack through its late pin P. A target endpoint's slack is
taken as the lower of its present value and the value that the rule of
section 8 compares it with. With t the run tolerance, the floor is

   F = min(S, R) − t   where min(S, R) < 0, and F = 0 otherwise,

and the candidate is left out where, in any scenario and at any side pin,

   S − L < F − M

with the margin M given below.

The endpoint at the end of a side pin's worst path is taken to have the
pin's slack as its own and to stand at its start, as every endpoint does at
the first draw of a run. Where that endpoint has a worse path elsewhere, or
has gained since the start, it can take a larger loss, and a candidate left
out might have passed its trial. A side path may instead end at one of the
candidate's own target endpoints, or, for a pin swap, leave the cell by the
late signal's output pin, where the endpoint already holds the late path at
less slack. The trial judges such an endpoint by its worst path, so the
floor takes the lower of S and R, and a candidate is never left out for
slack that it only moves between its own paths. A pin swap with a gain in a
scenario (section 11.4.1) therefore passes the test there, and the test
acts on it in the modes and corners where its targets gain nothing.

M is 3 ps for a pin swap and 1 ps for the other kinds. The other signal of a
pin swap is timed at the late signal's slew, because its own is not read,
and the difference between the arcs of two equivalent pins depends strongly
on slew. Over the kit's RVT cells at SS, ``dont_use`` masters left out, at
slews of 5 to 80 ps and loads of 0.5 to 4 fF, that difference changes by at
most 2.7 ps in 95 cases of 100 when the slew changes by up to a factor of
two. A driver's arc is read at the path's own slew, so its error lies in the
load. The timer sees the added capacitance at the end of the wire, behind
its resistance, so the driver slows somewhat less than ΔC at its own pin
would make it, and its margin is twice the largest tolerance. Liberty's tables carry no
derate, so the 5% late derate of the SDC makes every real loss larger than
its estimate.

A candidate left out gets the reason ``would_worsen`` with the side pin and
scenario where S − L lies furthest below F − M, no start value and S − L as
the predicted value. It is counted by
kind under ``left_out`` in the round's ``setup_trials`` (section 4.7), and
is not listed among the rejected candidates of a path (section 14), since
it had no trial. The next draw builds it again from the slacks as they then
stand. The drivers of a cell's other inputs, which lie off the path, and the
kinds ``vt_swap``, ``downsize``, ``buffer_removal``, ``flop_resize`` and
``cut`` are left to the trial.

11.3  Hold
----------

For each hold, min-delay or removal violation the path is walked from the
endpoint back toward the startpoint, and each pin on it is tried in turn.
At a pin, the delay needed is computed in every scenario where the check
fails, using the candidate cell's delay at that scenario's corner and the
pin's own load and slew, and the fix (one or more cells of ``delays`` or
``buffers``) is sized to the largest need. The fix is placed at the first pin
that meets all of the conditions below.

- Its setup slack, the worst of all paths through the pin, exceeds in every
  scenario the fix's delay at that corner plus the guard band.
- A free site lies within the search radius.
- The GCells between that site and the pin stay within the congestion limit.

Hold can fail at the slow corner on paths launched by an SRAM, whose only
view is typical, so every failing scenario is sized, not the fast one alone.
A fix in an SRAM pin channel that finds no free site or routing room moves up
the path to the next pin. A violation for which no pin qualifies is left as
``no_setup_margin``, ``no_free_site`` or ``no_routing_room`` with the figures
of section 14.

A fix is first tried on the free run nearest its pin. Where that trial fails
only on endpoints of set B (section 8), the endpoints are in the trial only
because the new wiring crosses their GCells, so the same fix is tried again
on the next free run within the search radius, with the runs already tried
left free, up to four further runs. Any other failure moves the fix to the
next pin as before. A violation whose every trial failed is left as
``would_worsen`` with the binding check of the trial that came nearest to
passing, that is, the trial whose worst check lay the least below its limit
(0 ps for an endpoint that met at the start, its start less the tolerance
for one that failed).

11.4  Setup levers beyond flavour and size
------------------------------------------

Where the stock repair has already made the failing paths SLVT, Vt swaps and
in-place resizes have little left to give. The levers below act on the
connections and loads of a critical path instead. Each makes only changes
that sign-off's frozen-logic check allows, which are sizes, buffers, inverter
pairs, cloned gates and swaps of like pins, and each needs new wiring. They
are therefore drawn in wiring rounds only, from the same failing paths as the
kinds of section 11.2, and they join the same queue. The nets whose pins a
lever changes are routed in the round and carry estimated parasitics until
the next extraction (section 9). The candidates are ranked, batched and
accepted as in sections 8 and 11.2, with the saving on their own stage
estimated as each subsection gives it. A candidate that saves area and
leakage, such as a downsize or a removal, has the least cost of section 11.2
and ranks by its gain alone. Every lever leaves protected cells and nets
(section 6) and macros alone, and none places, resizes or removes a cell
where section 12.2 refuses it.

The levers, their edits and the nets that each routes are listed below.

==============  ============  ==================================================
Kind            Edits         Nets routed
==============  ============  ==================================================
pin_swap        swap_pins     the two nets exchanged
clone           clone         the driver's output net, the new net and every
                              input net of the driver
downsize        swap          every net of the downsized cell
buffer_removal  remove, swap  the input net of each removed cell, and every net
                              of a swapped buffer
flop_resize     swap          every net at a pin of the register whose shapes
                              differ between the two masters
resize          swap, move    with shifts (section 11.4.6), every net of the
                              resized cell and of each cell that the shift moves
==============  ============  ==================================================

11.4.1  Pin swap
~~~~~~~~~~~~~~~~

A failing path enters a cell at input pin P. Another input Q of the same cell
is equivalent to P when exchanging P and Q in the Liberty function of every
output of the cell leaves each function unchanged, as the truth table over
all its inputs shows. Equivalence is taken from the functions alone and never
from pin names, so it covers the three inputs of a full adder, the inputs of
a NAND or NOR and the symmetric inputs of an AOI or OAI cell. The candidate
exchanges the nets of P and Q, so that the late signal enters at the faster
pin. Of the equivalent pins on another net than P's whose worst setup slack
exceeds P's by more than 0.2 ps, Q is the one whose arc to the path's output
pin is fastest at the stage's input slew and output load, all in the
scenario whose path drew it. It is drawn only when that arc is at least
0.1 ps faster than P's, since otherwise the gain below would be no more
than the least gain that section 11.2 accepts.

A cell whose function names anything other than its input pins, such as a
register or latch, is never swapped, nor is a cell of more than 12 inputs.

The late signal gains s = d(P) − d(Q), the delays of the two arcs at the
stage's slew and load. The other signal moves to P and becomes s slower.
With D the worst setup slack through Q less that through P in a scenario,
the gain at the cell's output there is

   g = max(0, min(s, D − s))

and g stands for the stage saving of section 11.2.

11.4.2  Driver cloning
~~~~~~~~~~~~~~~~~~~~~~

A combinational cell on a failing path whose output net holds the path's own
load and at least two other loads is copied. The copy has the same master,
its inputs join the nets of the driver's inputs, and it takes every other
load of the net but ports onto a new net. It is placed on the nearest free
run of sites to the centre of the loads that it takes, within the search
radius, and its new wiring must stay within the congestion limit (section
12).

A register or latch is never cloned, because its copy would need a clock net
edited. The first cell after a register on the path is a candidate on its
own output net like every other combinational driver. A cell without inputs,
a cell on a protected net, a cell with more than one output (a full adder,
whose copy would leave an output open) and a cell of a ``dont_use`` master
are not cloned.

The saving is estimated as for a buffer in section 11.2, from the driver's
own arc at the share of its load that it keeps. The added input load on the
nets before the driver is left to the trial. The cost is the copy's area and
leakage.

11.4.3  Load relief
~~~~~~~~~~~~~~~~~~~

The loads of a failing path's net other than the path's own can be made
lighter in two ways. A load cell is downsized to the next weaker master of
the same function, flavour and pins that ``cells.dont_use`` allows. It fits
at its own origin, because a weaker master is no wider, and its nets are
routed again because the pin shapes differ. A downsize is drawn only where
the worst setup slack through the load cell's output is at least 5 ps in
every scenario, since it slows the load's own paths. Registers are never
downsized, since they are sized by ``flop_resize`` alone. The other way is
the buffer of the off-path loads of section 11.2.

The saving of a downsize is that of the driver's own arc when its load drops
by the difference of the two masters' input capacitance at the load pin,
read from the Liberty of the leakage corner.

11.4.4  Buffer removal
~~~~~~~~~~~~~~~~~~~~~~

Sign-off's frozen placement check fails every start cell that is moved or
removed unless its except list names the cell, while its frozen logic check
passes a removal (runs/levers-frozen.md). The lever is off unless
``setup.buffer_removal`` is set. A run with it set is signed off with
placement still frozen and the removed start cells, which the report lists
as the remove edits of kept ``buffer_removal`` changes, under that except
list. On the full-size FFT start the lever cut less than a run without it
(runs/tool-full-attempts.md, section 6), so the run configurations of the
test blocks leave it off.

When it is set, buffers and inverter pairs that the stock repair left on a
failing path are removed. A start buffer whose output net reaches no port
is removed, and its loads return to its input net. Two inverters in series,
the first driving only the second, are removed together. A chain of two or
more buffers in series, each but the last driving only the next, is replaced
by its first buffer, swapped for the strongest master of ``cells.buffers``
that fits at its own origin, with the others removed. Within a draw,
removals are tried after every other candidate of the draw, scored again on
the slacks that those leave, because a removal's trial searches endpoint
cones again. On the full-size FFT start the first draw of a round took
541 s with removals ranked among the others, against 354 s without the
lever (runs/tool-full-attempts.md, sections 16 and 17). A removal is reverted
by inserting the cells again with their own names, masters, places and
loads.

The saving is the delay of the removed stages on the path, from the driver's
output to the output of the last cell, less the increase of the driver's own
arc when its load takes the last cell's output load in place of the first
cell's input pin. For a chain, the delay of the kept buffer's new master at
the chain's last load is subtracted instead, and the driver's load changes
by the kept buffer's change of input capacitance alone.

11.4.5  Launch-flop sizing
~~~~~~~~~~~~~~~~~~~~~~~~~~

A register that launches a failing path is swapped in place for the weakest
stronger master of the same function, flavour and pins whose pins on protected
nets (its clock pin among them) have the same shapes as its own (the SHA-256
of each pin's shapes from ``masters``), and that fits at its own origin with
free sites beside it. A register in MY or R180 is sized only to a master of
its own width, because a wider one, kept at its lower-left corner (section
12), would move its clock pin off the clock net's wiring. The register never
moves, and a net at a pin whose shapes are the same in both masters keeps its
wiring, as in a Vt swap, and is neither routed nor estimated. Its clock net is
therefore never among the round's routed nets. Only the nets at pins whose
shapes differ are routed again and estimated. The kit's flops keep the shapes
of their clock and data pins across drive strengths (DFFHQNx1 to DFFHQNx3) but
not those of the output pin, so no two drive strengths have every pin shape
equal, and the output net is the one net routed. The two output pins overlap
only in part, so the old wiring need not reach the new pin. A data net whose
pin is unchanged is left alone, because routing it again gains nothing and can
move the router's access at its other pins. The rule asks equal shapes only of
the pins on protected nets. The registers of the FFT engine's full-size start
are DFFHQx4 and DFFASRHQNx1, each the one drive strength of its function in
the kit, so the lever has no candidate there, while their Vt swaps still
change the clock-pin load.

The swap changes the capacitance of the register's clock pin, and with it
the delay of the clock buffer that drives the net, so section 8 adds to the
trial's set A every endpoint launched or captured by the cells on that clock
net. Those that lie behind no changed net get no guard band, only the
coupling guard where the new wiring passes their fanin (section 8). The
saving is estimated as for ``resize`` in section 11.2.


11.4.6  Resizing with shifts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``resize`` needs the extra width of its stronger master on free sites
beside the cell. With ``setup.shifts`` set, a cell for which no stronger
master fits at its own origin may instead shift along its row, and push the
start cells beside it, inside the free span between the cells that never
move. The tool computes every new place itself. Each is a move edit of the
candidate, recorded in changes.tcl after the swap and replayed from it,
while the legalization of new cells still locks every other cell, shifted
ones included, so that replay gives the same digests. On the full-size FFT
result of one wiring round, 12.7% of the negative slack lay in cells whose
stronger size is blocked by room, 65.6 ps of it needing a shift of one site
and most of the rest a push of one to four sites (runs/setup-causes-full.md,
section 2).

Each moved start cell keeps its row and orientation, and its first site
stays within ``layout.shift_sites`` sites of its place in the start for the
whole run, so that a later round cannot carry a cell further. The default
of 4 sites (0.216 um in ASAP7) follows from the kit. Of the 59 steps from a
master to the next stronger master of its function that is wider (RVT LEF,
the kit's ``dont_use`` list), 52 add one to four sites (32 one, 14 two, one
three and five four) and seven add six to twelve. The bound is also well
inside the 2 um that legalization may move a new cell
(``max_displacement_um``).

The cells that a shift may move and those it never moves are listed below.

=================================================  ==========================
Cell                                               In a shift
=================================================  ==========================
the resized cell, where it may move                shifts along its row
start cells of the same row: standard cells of     are pushed along the row
status PLACED or SUGGESTED, no register or
latch, not protected (section 6), with no pin on
a protected net, on no blockage or halo, and not
moved or given another width by a change of the
round
clock-network cells, registers and latches,        never move
synchronizer chains, macros, configured objects,
cells with a pin on a protected net, cells under
a macro halo or blockage, fixed cells (FIRM,
LOCKED or COVER), tap and end cells, cells that
the tool inserted
fill and decap on the sites that a moved cell      are taken out, as for a
lands on                                           new cell
=================================================  ==========================

A resized cell that may not move keeps its origin, and only the cells beside
it are pushed. The tool tries the stronger masters of section 11.2 from the
weakest, and for each master every first site of the resized cell within its
bound. The cells left of its new span are pushed left, the nearest first, each
to end where the one before it begins, until a cell is clear, and the cells
right of it likewise to the right. A plan holds only where every moved cell
stays within its own bound and lands on sites with no blockage, halo,
reservation or unmoved cell, and where section 12.2 allows every moved cell at
its new sites: the resized cell with its stronger master and each pushed cell
with its own, next to its neighbours as the plan leaves them. Every junction
that the plan changes is checked. A pushed cell whose master has markers of
its own is therefore never moved, since each of its markers would lie at a new
box. A run of sites that the plan leaves empty next to an unmoved cell is
judged like the sites of a removal: fill takes it after routing, and the plan
is refused where the junction of that fill with the unmoved cell adds a marker
or gives back one taken away (an AO332x1 whose left neighbour is pushed away
from it gets its 11 GATE.S.1 markers back). The refusals of a plan are counted
under the lever ``shift``, and a refused plan gives way to the next. Of the
plans that hold, the one of least total displacement is taken, then the one
that moves fewer cells, then the smaller shift of the resized cell, then the
leftmost. The first master with such a plan gives the candidate.

A shift moves wiring, so it is drawn in wiring rounds only. Every net of
every moved cell is a changed net of the round. It is estimated in the
trial at the cells' new places (section 9), its fanout cone is in set A
(section 8), and it is routed, checked and counted by the route check and
the deck check like any other changed net (sections 12 and 12.1). The
stage saving is that of the ``resize`` (section 11.2). The sites that the
moved cells newly cover are the candidate's sites, so no other member of
its batch takes them, and a setup candidate whose sites an accepted change
has taken is dropped as stale. Once accepted, the moved cells hold their
new sites in the site map, and the sites they leave stay reserved for as
long as the change is kept, so that a revert or a drop can put the cells
back. A revert moves every cell back and restores the master, and its
landing sites lose their fill like those of the shift.

Sign-off's frozen placement fails every start cell that has moved. A
result whose report.json gives any start cell moved is therefore signed
off with every other frozen item kept (ports, logic, clock tree, pins and
outline), and sign-off's placement check still judges its legality. The
start cells moved and the largest displacement against the bound are given
by report.json (section 4.7) and by the judge (section 16), and both must
equal sign-off's cells_moved figure of the result.

The key is off by default. A result that holds a shift loses frozen
placement on the whole block, so a start cell moved by mistake anywhere
would pass sign-off as long as its placement is legal, which is the cost
that buffer removal also asks a run to choose (section 11.4.4). No
full-size run has measured the lever, whose estimate of 143.6 ps overlaps
those of the others (runs/setup-causes-full.md, section 4). With the key
off, no start cell moves and the result is signed off with frozen
placement.

12  Layout
==========

The site map holds the rows and sites, every placed cell, placement blockages,
macro halos and tap cells. A resize keeps the cell's lower-left corner and
orientation, so the cell grows and shrinks at its right end whatever its
orientation, and sign-off's frozen placement, which compares that corner, sees
no move. OpenDB's master swap keeps the cell's origin instead, which for a cell
mirrored about the y axis (MY or R180) moves the lower-left corner by the
change in width, so every worker sets the corner back after each swap of such a
cell, in the run and in replay. The new master's pins then lie where its
orientation puts them from that corner, and the estimate takes them there
(section 9). The corners that the layout worker's ``apply`` gives are compared
with the tool's own model of the placement, and one that differs by more than
1 nm fails the step. Sites under cells of ``cells.free`` count as free. A new
or resized cell may use only free sites outside every blockage and halo, hard or
soft, where section 12.2 allows it. A cell that a shift moves may land only on
such sites or on those that cells of the same shift leave (section 11.4.6).

The congestion map holds, for every GCell of the global router's grid and
every routing layer, the usage (tracks taken by existing wires, special nets
included) and the capacity (tracks less obstructions). A candidate adds one
track on each GCell that its Steiner edges cross, on the lowest horizontal or
vertical routing layer within ``route_layers`` (M2 and M3 in ASAP7), and it is
valid only if every such GCell stays within ``congestion_limit``.

Routing changes only the nets whose pins were added, removed or moved in the
round. The layout worker routes them in a scratch session that keeps only a
window, the GCells within ``route_margin`` of their pins and wiring. Every
net with wiring within one more GCell is held there as fixed special wiring,
clock nets always, nearby cells become fixed shapes, every other signal net
and cell is removed, and fences along the window's edge keep the router
inside it. The new wiring is spliced back into the database, and the changed
nets are then checked for DRC against every nearby net of the database and
for opens. The check is stricter than the router and finds markers in the
untouched start (75 in a window of 315 nets of the full-size FFT engine), so
where it finds any, the same nets are checked in the same way on the start
database, read again from its file, and a marker that the start has with
the same rule, layer and box is not counted. A net that had to leave its window fails its route. Where the
router finds no access point on an untouched net's pin (DRT-1231), that net
is routed again with the changed nets, once, and counts as released, unless
it is a supply net. The router would take a supply net's pins as terminals
of new signal wiring, so the layout worker refuses to release or route one.
A
failing net is routed again
with the nets that block it released, never a clock or supply net, and each released
net counts as moved. A change whose net still fails is moved to another
qualifying site or dropped. A change that a failed route dropped is never
drawn again in a later round with the same edits, and the violations that it
targeted keep the reason ``route_failed``. Two changes have the same edits
when each edit has the same op and instance and the same master (swap), the
same pins (pin swap) or the same place (move), or, for an insert or a clone,
the same master, source, driving net and loads, whatever the names of its new
cell and net. A change's new cells and nets are compared by their order among
its new cells wherever they appear, so a chain of delay cells, whose later
cells drive the input pins of the earlier ones, is known again under new
names. The layout worker keeps the wiring that each
net had when the round opened, taken before the round first routes or
releases it, and every edit notes
the pins of the nets that it changes, with their shapes, before the round's
first change to them. Both are cleared when a round opens. Before the last
attempt, the round's kept changes on the failing nets are dropped. A failing
net that no kept change of any round touches any more then gets that kept
wiring back instead of a new route, and it is checked with the nets of that
attempt (the change list records this as ``eco::restore``). Such a net gets its wiring back only
where its pins and their shapes are those noted, or were never changed,
because kept wiring on pins that the net no longer has is open and shorts
the net that has them now. Any other such net is routed again. The deck
check of an attempt (section 12.1) takes the tiles of the restored nets with
those of the routed and released ones, and where every failing net was
restored and none is routed again, the restored nets get a deck check and a
route check of their own.

Where nets still fail after the last attempt, the drops and restores that
come before the last attempt are made once more, and the nets left to route
are routed in one settling attempt (attempt ``route_attempts`` + 1), with
the same window rule. Kept wiring given back after a route without routing
again would come back across the nets that the route laid around the
failing nets' new wiring, which on the full-size FFT engine spread the
markers from step to step until the round fell back. Where that drops no
change and gives no wiring back, no settling attempt is made; where it
leaves no net to route, the restored nets are checked alone as above.
Nets that still fail after the settling attempt, or where none is made, are
settled without routing, in at most ``route_attempts`` steps. Each step drops every kept change of the
round on a failing net or on a net that blocks one, and with them every kept
change of the round that shares a net with a dropped one, so that each net
they leave has the pins of its kept wiring again. Every change that a step
drops counts as dropped by the failed route, whether or not a net of its own
failed, and its ``route_failed`` reason names the failing net that led to its
drop. Of the failing and
blocking nets and the nets of the dropped changes, those that were routed
or released and that no kept change touches any more get their kept wiring
back. The round's nets are then checked again, after a deck check of the
failing and blocking nets and of the nets given back in that step (nets
restored before the last attempt were in its deck check). The route check
itself runs again on the wiring as it stands (``eco::recheck``), since the
markers of the last route describe wiring that the restore replaced; a
round that restores nets and routes none does the same. A step that drops
nothing and gives no wiring back ends the settling, and is counted in the
round's ``settled`` figure without a line in the change list. The change list records each step as
``eco::restore`` and ``eco::check_routes`` with the next attempt number, so
that replay gives the same wiring back. A round whose routes
still fail after this is not good. Its database is
written but not extracted, since a net left open has no parasitics for the
timer to read, and the run falls back from it (section 7). Fill after
routing uses ``cells.fill`` alone, because decap cells placed after routing
can break spacing to wires.

The route window of every attempt is drawn from the wiring that the
attempt's nets had when the round opened, never from the wiring of an
earlier attempt, and a net that an earlier attempt routed or released but
the last attempt does not route has had its kept wiring given back. Every
input of the scratch session (the placement, the fill, the held nets, the
vias and the window) is therefore the same as if the earlier attempts had
never run. The round's final wiring follows from its state before the
first route, the edits, drops and restores recorded before each attempt,
and the last attempt alone, which is what replay relies on (section 13).

For the same reason an attempt is never made on the inputs of the attempt
before it. Where a route check fails and no net that blocks a failing net
may be released, the next attempt would route the same nets with nothing
released, dropped or restored, and the router would give the same wiring.
The drop and restore that come before the last attempt are then made at
once, so the next attempt, if any net is left to route, has other inputs.
Where they drop no change and give no wiring back, no further attempt is
made, and the failing nets are settled without routing as after the last
attempt. Nets that the router released during an attempt (DRT-1231) count
among the nets that it routed.

After each route, every net outside the changed and released sets is
compared with its wiring before the round. The count of those that moved is
reported. A moved clock net makes the round not good.

12.1  Deck check
----------------

The router's own check knows only the rules of the technology LEF, and the
kit's KLayout deck (``drc_deck``) holds wire and via rules that the LEF lacks
(end caps, run lengths, via widths across a wire). The stock router breaks
them thousands of times in a start, so a new marker can only be judged
against the start at the same place. With ``layout.deck_check`` on, every
route attempt therefore ends with a deck check of the new wiring, whose
markers join those of the router's check. A net with a deck marker that the
start lacks fails its route like a net with a router marker: it is routed
again with the nets whose shapes the marker touches released, and its
change is dropped where no such net may be released or before the last
attempt.

The router's V5 vias on M6 signal wires break the deck's V5.M6.AUX.2 (V5
as wide as M6 across the wire), and such a marker touches no other net, so
routing it again gives the same wiring. New wiring that climbs to M6
therefore fails wherever it goes, and ``layout.route_layers`` stops at M5
unless it is set.

The check cuts the die into square tiles and takes the tiles within the halo
of every shape of the routed and released nets, and of every shape that a
net of the round held before the round's edits or routes took it away. The
layout worker notes a net's shapes the first time in a round that an edit
removes or reconnects its wiring, that it is released (before a route or by
the router during one), or that it is routed. The edits that reconnect
wiring are a buffer insertion (the net that gives up its loads), a removal
(the nets of the cell and the net that takes its loads), a clone (the
source's nets) and a pin swap (the two nets). A swapped, resized or moved
cell keeps the wiring on its pins until the route, which notes its nets.
The shapes of a net that an edit deletes (the output net of a removed
buffer) are noted under the net that takes its loads. A round begins for the
layout worker at load and after each extraction, which clear the notes.
Every deck check of the round takes them, that of each route attempt, of
each settling step and of restored nets checked alone. From the database it
writes
every wire, via, patch, special wire and port shape, and the pin and
obstruction shapes of every placed master (the pins alone of a block, as
sign-off takes the SRAMs as black boxes), on the layers M1 to M7 and V1 to V6,
where they lie within the margin of those tiles. Shapes are written whole, so
that a window's edge makes no width or area marker. Each wire keeps its net,
except the supply wiring, so that a marker on the supply grid never
releases a supply net. The GDS layer numbers and
the unit come from ``klayout_tech``. The sizes are given below.

=================  ========  ================================================
Figure             Value     Reason
=================  ========  ================================================
tile               0.5 um    the corridor kept round a wire stays narrow
halo               0.2 um    reaches every marker that touches a new shape
margin             0.3 um    past the longest reach of the spacing rules
                             kept, 88 nm (an end sized by 48 nm, then 40 nm
                             of space)
block              20 tiles  blocks are shared among KLayout runs of about
                             600 tiles, at least one run a core
=================  ========  ================================================

The rules are read from the deck at run time. Every statement that reads a
layer other than M1 to M7 and V1 to V6, and every helper or rule built on
one, is left out, as are the deck's own run mode (hierarchical, tiled and
threaded) and blocks behind a switch that the deck sets false. Of the
kit's deck, 107 rule statements (103 rules) are kept, all those of M1 to
M7 and V1 to V6. V0 and the front end are drawn by the cells alone, so
their markers change only where a cell is placed, resized, swapped or
removed, which section 12.2 rules. M8, M9 and V7 lie above the routing
layers. Each run is flat and on one core.

The rules run on the tiles in the round's database, and the markers that touch
a shape of a routed, released or restored net are kept. So is a marker that
touches none of them but lies within 0.1 um of a shape noted for a net of the
round, under that net, because the
tip-to-tip rules grow a wire by 48 nm toward the adjacent tracks before they
measure 40 nm. A wire taken away can thus uncover the tip of an untouched
neighbour (on the result of commit f16dbb6, net5220 left M4 above the tip of
net5671, which then made M4.S.3 against a supply wire). The start's markers
are needed only at the tiles of those markers. They are found in the start's
shapes, written once a run, and kept for each tile in the work folder, so that
each tile of the start is checked at most once a run. A marker of the round is
new unless the start has one of the same rule with the same box, in KLayout's
unit. A check that cannot run, a run of KLayout that stops early and a report
that cannot be read are failures of the route step, never a check passed.

Replay runs no deck check. The change list gives the deck's markers of each
check apart (``deck`` in the expected counts of ``eco::check_routes``), and
replay compares the router's markers and the opens alone, since the drops
that the deck's markers caused are recorded as drops.

12.2  Front-end markers
-----------------------

The kit's cells draw V0 and every layer below M1, and some of them break the
deck's rules on those layers in any filled row. An AO332x1 or OA332x1 has 11
GATE.S.1 markers along its left edge with any cell to its left, and none
alone. Other masters have markers of their own that no neighbour changes,
such as the LIG.S.4-5 marker inside every DFFHQNx1. A junction of two
masters can also change markers. A DFFHQNx1 to the left of an AO332x1 takes
its 11 markers away, and an AO22x1 there moves the box of one of them. A
marker is new unless the start has one of the same rule with the same box,
as in section 12.1, so a moved box is a new marker.

The kit's masters are checked once by ``tools/neighbour_markers.py``, which
writes ``tregaron_eco/data/neighbour_markers.json``. The tool reads that file
at load, and a file that does not read fails the load step. The generator
runs the deck's statements on V0 and the layers below M1 (M1 read where a V0
rule needs it), flat, on configurations of the cell GDS of the three
flavours. ACTIVE.LUP.1 is left out, because its reach of 30 um is decided by
the tap pitch and not by a neighbour. The configurations are given below.

==========================  ====================================================
Configuration               Cells
==========================  ====================================================
own markers                 the master between two FILLER cells, so that a
                            one-site cell is never alone in its row
junction                    two masters abutting in one row, between FILLER
                            cells, against each of them beside FILLER cells
screen                      each master against the one-site filler of each
                            flavour, the filler, tap and DECAPx1 of its own
                            flavour and itself, on both sides and in the rows
                            above and below, aligned at their origins
scan                        each master that the screen flags, against every
                            master on both sides
pairs                       every pair of R masters, as a check of the screen
==========================  ====================================================

The screen flags a master whose own markers reach past its boundary by more
than the drawn shapes of any master overhang theirs, and a master with a
junction that differs from the same two masters beside FILLER cells. The
reach of a rule is the sum of the distances that its statement and the
layers it derives from measure (144 nm for GATE.S.1).

The run of the committed file checked 636 masters in 123,675
configurations in 2,907 s on two cores. Its results are given below.

=====================================  ==========================================
Result                                 Masters
=====================================  ==========================================
markers of their own                   78 (26 functions in three flavours), all
                                       of which have the same markers at the
                                       same boxes in every flavour
junctions that change markers          the left side of AO332x1 and OA332x1,
                                       with 52 functions of the kit (41 take
                                       the 11 markers away, 11 move a box),
                                       and TAPCELL_WITH_FILLER to the left of
                                       either tap cell
rows above and below                   AO332x1 and OA332x1 only, whose marker
                                       boxes cross the row edge
pairs that the screen missed           none of 44,944
fill and decap cells                   no junction that changes markers
=====================================  ==========================================

Every lever that places a cell (a clone, buffer, delay cell or load split),
resizes one (a resize, downsize, launch-flop sizing or the buffer kept of a
chain), moves one (a shift, section 11.4.6), swaps its flavour or removes
it is refused where one of the
following holds.

1. The new master has markers of its own, unless the cell it replaces has
   the same markers at the same boxes. A flavour swap of an AO332x1 is
   therefore allowed, and a clone of one is not.
2. A junction at either end of the cell's sites adds a marker that the
   junction before lacked, or gives back one that it took away. A free site
   counts as the fill that takes it after routing, and two masters that
   the file does not list meet like two masters beside FILLER cells. A
   BUFx8 placed to the left of an AO332x1 is therefore allowed, and the
   removal of a DFFHQNx1 there is not.
3. The cell's sites lie within the reach of a start cell's own markers, each
   box grown by its rule's reach and the largest overhang (22 nm), other
   than as that cell's abutting neighbour in the same row. This covers the
   rows above and below, which the generator checks at one offset only.
4. A junction at either end of the cell's sites has a cell in MY or R180
   whose master the file lists with markers of its own or in a junction
   that changes markers. The generator draws every cell unmirrored, so a
   mirrored AO332x1 has its marker edge on the right, where the file
   knows no junction. The cell itself counts with its old and its new
   master where the change alters its width or removes it, and so does
   each cell that abuts it before or after the change. A swap that keeps
   a mirrored cell's width (a flavour swap) leaves every edge in place,
   and rules 1 to 3 judge it. A mirrored tap that the tap file below
   covers, with the change on its left, is refused only where that file
   shows that the junction on its left, in either context, gains a marker
   that the junction before lacked or gives back one that it took away.
   A free site counts as each fill master in the row's orientation, and a
   new cell takes the row's orientation. A neighbour whose master or
   orientation the tap file does not hold, and a change on the right of a
   mirrored tap, are refused as before.

The tap cell at the right end of each row of the stock flow is in MY or
R180, and the tap masters are listed (TAPCELL_WITH_FILLER to their left),
so the first text of rule 4 refused every lever on a cell that abuts one.
On the full-size FFT start those cells include launch registers of failing
multiplier paths. The left junction of those taps is therefore checked by
``tools/mirrored_tap_junctions.py``, which writes
``tregaron_eco/data/mirrored_tap_junctions.json``. The tool reads that file
at load with the neighbour file, and a file that does not read fails the
load step. The script takes the tap masters (LEF class CORE WELLTAP) and
their mirrored orientations from the start's DEF. It draws every master of
the kit abutting the left of each such tap, in both orientations of the
row, with the deck statements, reference filler and difference of the
neighbour file's generator, and with nothing to the right of the tap, as at
a row end. Each pair is drawn in two contexts, the row alone and the row
between rows that hold one-site fillers and a tap in their own orientation,
as the start has at every row end. A flavour swap is also judged directly,
as the markers of the row after the swap less those before. The run of the
committed file on the full-size FFT start (TAPCELL_ASAP7_75t_R, 706 taps in
MY and 706 in R180) checked 636 masters in 7,756 configurations in 471 s
on two cores. Its results are given below.

=====================================  ==========================================
Result                                 Masters
=====================================  ==========================================
flavour swaps, judged directly         none of 10,176 adds a marker
junctions that add markers             TAPCELL_WITH_FILLER unmirrored, in three
                                       flavours (NSELECT.W.1 and PSELECT.W.1,
                                       as beside an unmirrored tap)
junctions that take markers            AO332x1 and OA332x1 between filled rows,
                                       whose 11 GATE.S.1 boxes cross the row
                                       edge
every other master                     no change in either context
=====================================  ==========================================

For the 41 masters that abut the MY taps of the start and the 40 that abut
the R180 taps, the file allows every flavour swap (140 and 136 cases), every
resize to a wider master of the same function (160 and 150) and every
removal (70 and 68). A new cell on the free sites beside such a tap is
allowed for 633 of the 636 masters, all but TAPCELL_WITH_FILLER. On the
ten worst paths of each of the start's 47 failing endpoints at func/SS,
seven cells abut a mirrored tap, and the first text of rule 4 refused their
14 Vt swaps, which the present text allows. The file must be generated
again for a start with another tap master or orientation.

A new cell whose nearest run of free sites is refused looks for the next
one, up to 16 runs. A refused junction holds back the end site that makes
it, and any other refusal the whole run. A refused resize tries the next
stronger master. A candidate that every master or site refuses is not
drawn. The round reports the refusals by lever (``front_end_refused``),
and a failing path's cells that a lever was refused on are listed under
``path_exhausted`` (section 14). A new cell that legalization moves is
not checked again.

12.3  Turn of the scratch sessions
----------------------------------

The route session reads the whole block from DEF, and each route check reads
a copy of the database, and with it the start. These scratch sessions are the
largest processes of a run. On the full-size FFT engine a route session holds
about 7 GB and its check 15 to 17 GB, beside six scenario workers of about
2 GB each, so two runs whose sessions overlap do not fit in a machine of
47 GB. The runs of one machine therefore take turns. Before each such session
starts, it takes an exclusive ``flock`` on one lock file, and it gives the
lock up when it exits. A session that finds the lock held waits until the
holder exits. The sessions of one run follow one another, so a run alone
never waits.

The sessions are listed below with the peak resident memory and time of each
as measured on the CI start (2 cores), and at full size where a run recorded
it.

==============  ==========================  ===============  ===============
Session         Started by                  CI start         Full size
==============  ==========================  ===============  ===============
route           ``route``, replay's         1.01 GB, 34.9 s  about 7 GB
                ``eco::route``
check           ``route``, ``recheck``      0.23 GB, 9.9 s   15 to 17 GB
start_check     ``route``, ``recheck``      0.23 GB, 9.8 s   (with check)
extract         ``extract``                 0.12 GB, 1.7 s   not measured
==============  ==========================  ===============  ===============

The extraction reads the whole database like the checks, and its size at
full size has not been measured, so it takes the turn as well. The deck
check (section 12.1) does not, because its process and KLayout runs peaked
at 0.39 GB on the CI start and about 1.0 GB at full size. Replay runs no
route check, so only its route sessions take the turn.

The lock file is ``run.turn_lock``, relative to the folder of the run
configuration, and ``/tmp/tregaron-eco-turn.lock`` where it is not set. The
environment variable ``TREGARON_TURN_LOCK`` overrides the key, relative to
the working folder, and is the only setting that replay reads. The value
``off``, in any case, turns the lock off. The default does not follow
``$TMPDIR``, so that runs of different checkouts and settings meet at one
lock. A missing lock file is created with mode 666, and an existing one is
opened for reading, which is enough for ``flock``, because the kernel may
refuse to create or write another user's file in ``/tmp``.

The sessions of the Tcl library start through ``tregaron_eco/turn.py``, run
as a script by the coordinator's Python (``PYTHON turn.py LOCK RECORD --
openroad ...``). It takes the lock, writes the seconds it waited to RECORD
and replaces itself by the session, which inherits the locked descriptor. The
lock is therefore held exactly as long as the session lives, however it
ends. The layout worker takes the lock itself around the extraction session.

A lock file that cannot be opened, or that is not a regular file, stops
``run`` and ``check`` at load with status 2 and the subject ``run.turn_lock``
or ``TREGARON_TURN_LOCK``, and stops replay with status 2 before its session
starts. A session that cannot take the turn later in the run fails its step
with ``no turn taken``, and the run ends with status 1. No session runs
without the turn while it is on. The wait counts toward the time limit of the
layout worker's request (section 5).

The wait of every session is reported in seconds, rounded to 0.1 s. The
layout worker gives it as ``turns`` in the result of ``route``, ``recheck``
and ``extract``, and report.json keeps it by round and in total (section
4.7). The seconds of each route step and of the extraction include the
wait. The coordinator's log has one line for each step, such as ``round 1
route 2: turn waited route 0.0 s, check 412.6 s, start_check 0.0 s``, and
replay prints the wait of each route beside its seconds.


13  Outputs and change list
===========================

The output folder holds the files below. Nothing else is written outside it.

==============  ================================================================
Path            Contents
==============  ================================================================
final.odb       output database, routed and filled
final.v         its netlist, without physical-only cells
changes.tcl     change list
report.json     report (section 4.7)
report.txt      report for reading
logs/           one log for each worker and one for the coordinator
work/           databases and SPEF of every round
==============  ================================================================

changes.tcl records, in the order executed, every edit, fill removal,
legalization, route attempt, net release, route check, drop and revert of
every round, including changes that a later step dropped. Replay thus makes
every database object in the same order as the run. Each route attempt of a
round but the last is written as ``eco::route_tried``, a record that replay
does not route, and the last as ``eco::route``, which replay routes (section
12). Replay runs no route check and no deck check, because the netlist and
wiring digests at each ``eco::end_round`` prove the result, and it prints
the seconds of each round's route and their total, with the part of them
spent waiting for the turn (section 12.3). The change-list version
is 2. The file holds only calls to the
procedures of the tool's Tcl library (namespace ``eco``), which replay loads
in a fresh OpenROAD session after it reads START. A round that the fall-back
discarded follows ``eco::finish`` as comment lines, so that the record is
complete and replay is unaffected. An example of the block layout follows.

.. code-block:: tcl

   eco::begin 2 -netlist 5f0c... -wiring 9a41... -lef {...} -route_layers {M2 M7} -threads 2
   eco::round 1 wiring
   eco::vt_swap 12 u_core/U1234 NAND2x1_ASAP7_75t_L
   eco::insert 14 delay HB2xp67_ASAP7_75t_R eco_r1_14_0 eco_r1_14_0_n n_881 {u_ram3/A[2]} 12.312 56.700 R0
   eco::swap_pins 17 u_core/U2210 A CI
   eco::clone 19 NAND2x2_ASAP7_75t_SL eco_r1_19_0 u_core/U877 eco_r1_19_0_n n_402 {u_core/U880/A u_core/U905/B} 30.240 41.310 R0
   eco::remove_fill {11.772 56.430 12.852 56.970}
   eco::legalize {eco_r1_14_0 eco_r1_19_0} 2.0
   eco::route_tried 1 {eco_r1_14_0_n eco_r1_19_0_n n_402 n_881 n_95 n_96 n_97}
   eco::check_routes 1 {eco_r1_14_0_n eco_r1_19_0_n n_402 n_881 n_95 n_96 n_97} {markers 2 opens 1}
   eco::release 2 {n_902}
   eco::route_tried 2 {eco_r1_14_0_n eco_r1_19_0_n n_402 n_881 n_902 n_95 n_96 n_97}
   eco::check_routes 2 {eco_r1_14_0_n eco_r1_19_0_n n_402 n_881 n_902 n_95 n_96 n_97} {markers 1 opens 0}
   eco::drop 31 14 route
   eco::remove 31 eco_r1_14_0
   eco::route 3 {eco_r1_19_0_n n_402 n_881 n_95 n_96 n_97}
   eco::check_routes 3 {eco_r1_19_0_n n_402 n_881 n_95 n_96 n_97} {markers 0 opens 0}
   eco::fill {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
   eco::end_round 1 -netlist 77d2... -wiring 0b9e...
   # round 2 left out of this example
   eco::round 3 wire_free
   eco::revert 40 12
   eco::vt_swap 40 u_core/U1234 NAND2x1_ASAP7_75t_R
   eco::end_round 3 -netlist 1c3a... -wiring 6e05...
   eco::finish -netlist 1c3a... -wiring 6e05...

The procedures are listed below. Every procedure stops replay with an error
if its object is missing or its check fails. A record changes nothing in the
database, and those that keep wiring hold it for a later ``eco::restore``,
as the run did at the same point.

===================  ===============================================  ==========================
Procedure            Arguments                                        Action
===================  ===============================================  ==========================
eco::begin           version, -netlist, -wiring, -lef,                checks that the database is
                     -route_layers, -threads, -route_margin,          the start; keeps settings
                     -route_iterations
eco::round           number, kind (``wiring`` or ``wire_free``)       opens a round
eco::vt_swap         id, instance, master                             swap edit
eco::resize          id, instance, master                             swap edit
eco::insert          id, kind, master, instance, net, from_net,       insert edit
                     loads, x, y, orient
eco::remove          id, instance                                     remove edit
eco::move            id, instance, x, y, orient                       move edit
eco::swap_pins       id, instance, pin, pin                           swap_pins edit
eco::clone           id, master, instance, source, net, from_net,     clone edit
                     loads, x, y, orient
eco::revert          id, target                                       marks change id as the
                                                                      revert of target; its
                                                                      edits follow
eco::drop            id, target, cause                                the same for a drop
                                                                      after routing
eco::remove_fill     boxes                                            removes free cells there
eco::legalize        instances, max_displacement                      legalizes them, every other
                                                                      cell locked
eco::release         attempt, nets                                    record of a release; keeps
                                                                      the nets' wiring
eco::route_tried     attempt, nets                                    record of a route attempt
                                                                      before the last; keeps the
                                                                      nets' wiring
eco::route           attempt, nets                                    held-net ECO route of the
                                                                      round's last attempt,
                                                                      without route checks
eco::restore         attempt, nets                                    gives the nets the wiring
                                                                      that they had when the
                                                                      round opened
eco::recheck         attempt, nets                                    record of a route check
                                                                      without a route
eco::check_routes    attempt, nets, expected                          record of a route check
                                                                      with its markers, opens
                                                                      and ``deck`` count
eco::fill            masters                                          plain fill
eco::end_round       number, -netlist, -wiring                        compares digests
eco::finish          -netlist, -wiring                                compares the final digests
===================  ===============================================  ==========================

The swaps of ``downsize`` and ``flop_resize`` changes are written as
``eco::resize``. A resize with shifts is written as ``eco::resize`` followed
by one ``eco::move`` for each moved cell, and the fill on their landing
sites is removed by the round's ``eco::remove_fill`` lines, ahead of its
legalization. A revert of ``buffer_removal`` inserts its cells again
with ``eco::insert`` of kind ``buffer``. The hold delay that a setup change
of any kind carries (section 11.2) is written with kind ``delay``.

Replay uses the recorded thread count, so that the router and the legalizer
run as they did in the run. final.odb is the database that
replay of changes.tcl on the start reproduces, and CI compares their digests.


14  Reasons
===========

A violation left has one reason from the list below, with the figures that
prove it.

======================  ================================================  ======================================
Code                    Meaning                                           Figures
======================  ================================================  ======================================
protected_synchronizer  the only pins where a fix could act lie in a      chain first and last, kind, listed or
                        synchronizer chain                                found
clock_net               the pin or net is in a clock network              net, clocks, modes
port_only               the only pin of the hold path where a fix could   port
                        act is a top-level port (section 9)
false_path              the check's failing path is false in this mode    mode, SDC file and line
no_setup_margin         no pin of the hold path has setup slack for the   best pin, its setup slack and the
                        delay in every scenario                           delay needed, in each scenario
no_free_site            no free site within the search radius of any      best pin, search radius, distance to
                        pin with margin                                   the nearest free site
no_routing_room         every site with margin lies behind GCells over    best pin, GCell, layer, usage,
                        the congestion limit                              capacity
leakage_budget          the cheapest candidate would cross the leakage    candidate, its cost, allowance left
                        allowance
area_budget             the same for area                                 candidate, its cost, allowance left
macro_arc               the slack is lost in a macro's own arc            macro, arc pins, arc delay and check
                                                                          time in each failing scenario
would_worsen            every candidate breaks the rule of section 8      that pin and scenario, its start and
                        elsewhere                                         predicted value
path_exhausted          every cell of the failing paths is at its         cells by state (fastest, no room,
                        fastest flavour, has no larger size that fits,    protected, rejected, front end),
                        is protected, or had every candidate rejected     worst startpoint
buffer_removal_off      as path_exhausted, but the worst path holds       cells that a removal would take,
                        start buffers or inverter pairs that a removal    worst startpoint
                        would take, and ``setup.buffer_removal`` is off
                        (section 11.4.4)
route_failed            its change was dropped after routing and no       net, markers, route attempts
                        other site qualified
fallback                its change was in a discarded round               round
round_limit             candidates remained after the last round          candidates left, best score
time_limit              repair stopped at ``repair_s``                    round, candidates left
work_limit              setup repair stopped at a count of section 7.1    round, count reached, its limit,
                                                                          candidates left
======================  ================================================  ======================================

Under path_exhausted, the state rejected lists each cell of the path whose
candidates were tried in the round and rejected, one entry for each
candidate, with its kind, its master and its own reason: would_worsen with
the pin, scenario and picoseconds, no_gain with the TNS it recovered, or a
budget reason. A candidate that the estimate drops before any trial is not
listed. A violation whose rejected candidates all worsened a pin other than
its own, on a path with no cell at its fastest or without room, is given
would_worsen with the first of them instead. A cell appears there even when it also has a state of its
own, so that the reason shows what was tried on every cell of the path.
The state front_end lists each cell of the path on which a lever was
refused for front-end markers in any round of the run (section 12.2),
discarded rounds included, one entry for
each lever, with the cell whose markers would change, its master, the new
neighbour, the side and the rules. A refusal for a mirrored cell (section
12.2, item 4) also gives that cell's orientation, and its side is
``mirrored`` where the lever acts on that cell itself.


15  Input checks
================

Bad or unsupported input ends the command with status 2 and one message,
before any edit and with the inputs unchanged. The checks apply to the user's
inputs alone. A failure of the tool's own route or extraction is reported as
such, with the report written (status 1). The checks are listed below in the
order in which they run.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Example message
   * - TOML syntax, unknown key, missing key, wrong type, duplicate name
     - ``config: unknown key budget.area``
   * - unset variable, glob that matches nothing
     - ``corner SS: liberty pattern matches no file``
   * - missing or unreadable file
     - ``build/start.odb: cannot read``
   * - no corner of role slow or fast
     - ``config: no corner of role fast``
   * - tolerance over 0.5 ps
     - ``acceptance.tolerance_ps: 0.8 is over 0.5``
   * - output folder that holds an input
     - ``output: holds the input netlist``
   * - corner without SPEF
     - ``corner FF: no spef given``
   * - netlist that differs from the database (netlist digest)
     - ``netlist: differs from the database (first: instance U123)``
   * - logic cell that no Liberty of a corner has (LEF class CORE SPACER, CORE WELLTAP and ENDCAP exempt)
     - ``corner TT: no Liberty for master XOR2x1_ASAP7_75t_SL``
   * - unrouted database (a signal net of two or more pins without wiring)
     - ``database: 14 nets without wiring (first: n_77)``
   * - port without a placed pin, on any net but power and ground
     - ``database: 2 ports without a placed pin (first: din[3])``
   * - SPEF naming a net that the database lacks, or leaving out a routed net
     - ``corner SS: spef names 3 nets the database lacks (first: n_9)``
   * - SDC object that matches nothing, or any other SDC error
     - ``mode func: func.sdc line 41: get_pins matches nothing``
   * - synchronizer entry that matches nothing or fails the chain test (section 6)
     - ``synchronizer 3: last stage u_sync.q2 not reached``
   * - protect pattern that matches nothing
     - ``protect.nets: u_x/* matches nothing``


16  Bars
========

The bars are judged on the output by other tools, in a fresh process. signoff
runs its checks placement, routing, equiv and frozen against the start
database as the frozen reference, and extracts the final layout. The judge of
the test suite then times signoff's final netlist with signoff's SPEF in
OpenSTA, in one process for each scenario, with the mode's SDC at the
corner's Liberty, and compares every endpoint and pin with the baseline. The
baseline is the start measured the same way. The judge also reads the place
and orientation of every cell but fill and decap from the DEF that signoff
exports of start and output, and gives the start cells moved and removed
and the largest displacement. Timing is after extraction at
the slow, typical and fast corners. The SDC holds derates of 5% early and late
on cells and nets, and 10% on the SRAM instances, whose Liberty has only a
typical view.

The FFT engine has six scenarios, the modes func and bringup each at the
corners SS (slow), TT (typical) and FF (fast). The bars are listed below.

===========  ==============================================  ==================================
Bar          Figure                                          Limit
===========  ==============================================  ==================================
Hold         endpoints failing a hold, min-delay or          0 in every scenario, apart from
             removal check                                   those that report.json leaves in
                                                             that scenario with a reason
Electrical   pins over the slew, capacitance or fanout       0 in every scenario
             limit of Liberty or the SDC
Setup TNS    sum over endpoints of the worst negative        in magnitude at most 15% of the
             slack of the setup, max-delay and recovery      baseline's, in every scenario
             checks at each endpoint
WNS          worst negative slack of those checks, 0 where   no worse than the baseline in
             none fails                                      every scenario
Area         sum of LEF width times height over instances    at most 103% of the start
             of LEF class CORE other than CORE SPACER and
             CORE WELLTAP (fill, taps and decaps
             excluded, macros excluded)
Leakage      each cell's leakage in the fast corner's        at most 110% of the start
             Liberty (cell_leakage_power, else the sum of
             its leakage_power groups without a when
             condition), summed over the same instances
             (SRAMs excluded)
Legality     signoff's placement, routing, equiv and         pass
             frozen checks, frozen placement left out where
             report.json gives a moved start cell (section
             11.4.6)
Shift        start cells moved and the largest               every moved start cell in its own
             displacement, from the placement of start and   row and orientation and within
             output                                          ``layout.shift_sites`` sites of
                                                             its start place; the count equal
                                                             to report.json's and to
                                                             sign-off's cells_moved
===========  ==============================================  ==================================


17  Gray pointer buses
======================

Each pointer bus of an asynchronous FIFO crosses in Gray code, so its bits
must arrive at the capture registers in the order in which they were
launched. Its SDC bounds the data path alone (set_max_delay
-ignore_clock_latency) by

   D_max ≤ min(T_launch, T_capture) − (K_launch + K_capture + A_capture)

where T_launch and T_capture are the two clock periods, K_launch and
K_capture are the budgets for the spread of clock arrival over the bus's
launch registers and over its first-stage registers, and A_capture is the
capture aperture, the setup plus hold time of the first-stage register. The
judge reports the launch and capture spread of every pointer bus in every
scenario (latest minus earliest clock arrival at the registers' clock pins,
after extraction) and fails a bus whose spread exceeds its budget. The
block's own specification derives the budgets and the limit of each bus. To
the tool, a pointer bus is an ordinary set of max-delay endpoints, and the
clock pins of its registers belong to the protected clock network.
