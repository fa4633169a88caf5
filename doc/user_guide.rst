==========================================
tregaron-eco user guide
==========================================


1  The tool
===========

tregaron-eco repairs the timing of a routed ASAP7 block after detailed routing
and extraction. It takes the block as the stock OpenROAD flow leaves it and
repairs slew, capacitance and fanout limits, setup (with the max-delay and
recovery checks) and hold (with the min-delay and removal checks) in every
mode and corner at once. It writes a routed database with its netlist, a Tcl
change list that replays on the start database to the same netlist and
wiring, and a report that gives every violation of the start with its outcome
or the reason it was left. The inputs are not written.

A scenario is one mode timed at one corner. A run starts one OpenROAD worker
for each scenario and one layout worker, and a coordinator process makes
every decision. The stock repair commands are not called. A change is kept
only if it creates or worsens no violation in any scenario, judged against
the start of the run (tregaron-eco specification, section 8). The edits are
Vt swaps, resizes in place, buffer and delay insertion and load splitting,
and in wiring rounds also swaps of equivalent input pins, driver clones and
the downsizing of off-path loads.

The rules behind each step are given in the tregaron-eco specification, which
this guide cites by section.


2  Requirements and installation
================================

The tool needs the software and settings below.

==========================  ==============================================================
Item                        Use
==========================  ==============================================================
Python 3.11 or later        coordinator, with no other Python package
OpenROAD with Python        workers (``openroad -python``) and replay, found at
                            ``$TREGARON_OPENROAD`` if set, else as ``openroad``
``openroad`` on the PATH    scratch sessions of each ECO route and extraction, which
                            always call it by that name
ASAP7 platform of the flow  LEF, Liberty, extraction rules and wire RC, found through
                            ``$FLOW_HOME`` (``$PDK_ROOT`` where a configuration names it)
``$TMPDIR``                 scratch files of the workers, routes and extractions, and the
                            worker logs while a run lasts (``/tmp`` if unset)
KLayout                     the deck check of each ECO route (``layout.deck_check``):
                            ``klayout`` on the PATH, and a Python with KLayout's module
                            at ``$PYTHON_EXE`` (else ``python3``)
==========================  ==============================================================

The deck check is on wherever the kit's deck exists. A run whose check cannot
start KLayout or its module stops at load with status 1, so a machine
without them needs ``layout.deck_check = false``, and the result then goes
unchecked against the deck until sign-off.

Each worker uses up to ``run.threads`` threads and is stopped when its memory
passes ``run.scenario_memory_gb`` or ``run.layout_memory_gb``. At the
defaults these limits allow a block of two modes and three corners up to
6 × 4 + 16 = 40 GB and 7 × 2 = 14 threads.

The scratch sessions of the layout worker are larger than any worker. On the
full-size FFT engine a route session holds about 7 GB and its route check 15
to 17 GB, so two runs side by side on a machine of 47 GB fit only if those
sessions never overlap. Every route, route check and extraction session
therefore first takes an exclusive lock on one file of the machine
(``run.turn_lock``, by default ``/tmp/tregaron-eco-turn.lock``) and holds it
until it exits. Runs and replays of any checkout on the machine thus take
turns, and a run alone never waits. The variable ``TREGARON_TURN_LOCK``
overrides the key, and the value ``off`` turns the lock off for a machine
that runs one block at a time. A lock file that cannot be opened stops the
run at load with status 2. The seconds that each session waited are in the
report (section 7.2) and in the coordinator's log.

The tool is installed into a virtual environment from a checkout as follows,
which puts the command ``tregaron-eco`` in ``VENV/bin``.

.. code-block:: sh

   python3 -m venv VENV
   VENV/bin/pip install --no-deps -e CHECKOUT

The commands of this guide are written as ``tregaron-eco``, so ``VENV/bin``
must be on the PATH (``export PATH=VENV/bin:$PATH``). The make targets of
section 11 also call the tool by that name and fail without it.

The CI script ``.ci/run`` prepares a clean checkout in the same way. It sets
``FLOW_HOME`` to ``/opt/orfs/flow``, ``PDK_ROOT`` to ``/opt/pdk`` and
``PYTHON_EXE`` to the machine's ``python3`` unless they are set, installs the
system packages ``time`` and ``make`` with apt where they are missing, creates
``build/venv``, upgrades pip there and installs pytest and the checkout
(editable, without dependencies), and runs ``make test``. The OpenROAD, Yosys,
Verilator, OpenSTA and sign-off that the tests call are those installed on the
machine. ``.ci/run`` installs none of them.


3  Inputs
=========

The inputs and the files of a stock flow run that provide them are listed
below. RESULTS stands for the flow's results folder of the block,
``results/asap7/DESIGN_NICKNAME/FLOW_VARIANT`` under its ``WORK_HOME``
(``FLOW_VARIANT`` is ``base`` unless set).

======================  ====================  ===============================================
Input                   Configuration key     From a stock flow run
======================  ====================  ===============================================
routed database         ``database``          ``RESULTS/6_final.odb``
netlist                 ``netlist``           ``RESULTS/6_final.v``
LEF                     ``lef``               the platform's technology LEF, the cell LEF of
                                              each flavour and the macro LEF
SDC of each mode        ``mode.sdc``          written for each mode from the flow's SDC
Liberty of each corner  ``corner.liberty``    the platform's NLDM Liberty of every flavour at
                                              the corner, and the macro Liberty
SPEF of each corner     ``corner.spef``       ``RESULTS/6_final.spef``, one file for every
                                              corner (section 3.4)
synchronizer chains     ``[[synchronizer]]``  the block's list of clock crossings
======================  ====================  ===============================================

3.1  Database, netlist and LEF
------------------------------

The database is the routed and filled result of the flow's finish stage. It
must be routed: a signal net of two or more pins without wiring is bad input.
Fillers and decaps in it count as free sites, which the tool may take for a
new or resized cell.

The netlist is the one that the same stage writes beside the database. The
flow leaves the physical-only cells out of it, and the tool leaves cells of a
physical LEF class out of the comparison, in which the netlist must match the
database in every instance, master, port and connection.

``lef`` lists the technology LEF first, then every cell LEF (one for each
flavour in ASAP7) and every macro LEF. The tool reads the pin shapes of every
master from these files, because a Vt swap is made only between masters whose
pin shapes are equal.

3.2  SDC of each mode
---------------------

Each mode gets its own SDC files, which are read in order after the Liberty
and the SPEF. A file is sourced in its own folder, so relative paths in it
resolve there. Before the files are read the tool sets the Tcl variables
``clock_tree_built`` to 1 and ``SIGNOFF_MODE``, ``SIGNOFF_CORNER`` and
``SIGNOFF_ROLE`` (also in the environment) to the scenario's mode, corner and
role, which a shared SDC can test. After them it sets every clock that is not
virtual as propagated and enables the recovery and removal checks. The tool
adds no derate, uncertainty or exception of its own.

The stock flow reads one SDC for the whole block, so a block with more than
one mode needs one SDC for each, usually the flow's SDC with the mode's case
analysis and clocks. The FFT engine, for example, has one flow SDC with the
clock mux select free, while the tool reads one SDC for mode func and one
for mode bringup, each with its own case analysis (FFT engine specification,
section 3). The bars of the tregaron-eco
specification (section 16) assume derates of 5% early and late on cells and
nets and 10% on the SRAM instances, whose Liberty has only a typical view.
These belong in the mode SDCs.

Every object that an SDC names must exist. A ``get_*`` that matches nothing,
or any other SDC error, is bad input. Cells and nets that an SDC marks with
``set_dont_touch [get_cells ...]`` or ``[get_nets ...]`` are left alone,
and paths that a mode declares false are no repair target in that mode.

3.3  Liberty of each corner
---------------------------

Each corner lists every cell and macro Liberty at that corner. Glob patterns
are allowed. The FFT engine's configurations take the SS corner, for example,
as

.. code-block:: toml

   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2[12]*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x21.lib"]

The fakeram7 macros have one typical Liberty, so the same file is listed in
every corner. Every logic master of the database must be found in the
Liberty of every corner. Masters of LEF class CORE SPACER, CORE WELLTAP and
ENDCAP are exempt.

A corner's ``role`` is ``slow``, ``typical`` or ``fast``. There must be at
least one slow and one fast corner. The first fast corner is the leakage
corner, from whose Liberty the budget ledger counts standard-cell leakage.

3.4  SPEF of each corner
------------------------

Every corner needs a SPEF of the start that names exactly the database's
nets. A SPEF that names a net the database lacks, or leaves out a routed net,
is bad input.

The flow's finish stage extracts the routed block with OpenRCX and the
platform's rules (``RCX_RULES``, ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``)
at process corner index 0, and writes ``RESULTS/6_final.spef``. The ASAP7
rules hold one extraction corner, so the same SPEF is given to every corner,
and ``corner.rcx_corner`` stays 0. The tool's own extraction after a wiring
round uses the same commands with ``rcx_rules`` and ``corner.rcx_corner``.
The start's SPEF should therefore come from the same rules, or the first
comparison after extraction can see changes on nets that the tool did not
touch. Where the flow wrote no SPEF (``RCX_RULES`` unset), it can be made in
OpenROAD from the final database with the commands below.

.. code-block:: tcl

   read_db RESULTS/6_final.odb
   define_process_corner -ext_model_index 0 X
   extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
   write_spef RESULTS/6_final.spef

3.5  Synchronizer chains and protected objects
----------------------------------------------

Each synchronizer chain of the block's crossing list is given as a
``[[synchronizer]]`` entry with its first and last stage, its kind (``data``
or ``reset``) and its number of stages (2 unless given). Registers may be
named by instance or by output net, with ``*`` as the only wildcard, and a
bus name stands for every bit. The tool traces each chain from its first
stage through buffers and inverters alone, and stops with bad input when a
chain fails one of the tests below.

- The last register reached matches ``last``, and every stage but the last
  feeds only the next stage.
- The first stage of a ``data`` chain takes its data input, through buffers
  and inverters alone, from an input port or from a register of a clock with
  another master.
- The first stage of a ``reset`` chain has its data input tied to a constant
  and its asynchronous set or reset pin in the fanout of an input port.

The same tests are applied to every register of the block. A chain that they
find and the configuration does not list is protected as well and reported
under ``protected`` in report.json. Further instances and nets can be
protected with ``protect.instances`` and ``protect.nets``. Every pattern must
match an object.


4  Run configuration
====================

The run configuration is a TOML file. Paths are relative to its folder, after
``$FLOW_HOME`` and ``$PDK_ROOT`` (also written ``${...}``) are replaced by
their values. An unset variable is bad input. ``lef`` and ``liberty`` may hold
glob patterns, which expand in sorted order, and each pattern must match a
file. The output folder must not hold any input. A short configuration of one
mode and two corners follows.

.. code-block:: toml

   database = "flow/results/asap7/block/base/6_final.odb"
   netlist  = "flow/results/asap7/block/base/6_final.v"
   top      = "block_top"
   output   = "eco"
   lef      = ["$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
               "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
               "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
               "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
               "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"]

   [[mode]]
   name = "func"
   sdc  = ["constraints/func.sdc"]

   [[corner]]
   name    = "SS"
   role    = "slow"
   spef    = "flow/results/asap7/block/base/6_final.spef"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_2[12]*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

   [[corner]]
   name    = "FF"
   role    = "fast"
   spef    = "flow/results/asap7/block/base/6_final.spef"
   liberty = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_FF_nldm_2[12]*.lib*",
              "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

   [[synchronizer]]
   first = "u_fifo.u_read_gray_sync.stage0_q*"
   last  = "u_fifo.u_read_gray_sync.data_out*"
   kind  = "data"

   [rounds]
   wiring = 1

4.1  Keys
---------

The keys are listed below. In the table ``mode.name`` stands for ``name`` in a
``[[mode]]`` entry, and likewise for ``[[corner]]`` and ``[[synchronizer]]``
and for the tables ``[protect]``, ``[cells]``, ``[budget]``, ``[rounds]``,
``[setup]``, ``[acceptance]``, ``[layout]``, ``[run]``, ``[repair]`` and
``[limits]``. A key
that is not listed, a missing required key, a value of the wrong type and a
value outside the accepted range are bad input. An integer is accepted where
a float is expected. The table, and the one in section 4.2, are generated from
``tregaron_eco/config.py`` by ``tests/unit/test_user_guide.py`` (run it as a
script to write them again), and ``make unit`` checks them with their units
and ranges against the code.

.. Generated by tests/unit/test_user_guide.py from tregaron_eco/config.py.
.. BEGIN config-keys

================================  =======  ================  ====  =====================  ==============================================
Key                               Type     Default           Unit  Accepted               Meaning
================================  =======  ================  ====  =====================  ==============================================
``database``                      string   required                                       routed start database (.odb)
``netlist``                       string   required                                       Verilog netlist of the start
``top``                           string   required                                       top module of the netlist
``lef``                           list     required                                       technology LEF first, then every cell and
                                                                                          macro LEF
``output``                        string   ``tregaron_out``                               output folder, created if missing
``rcx_rules``                     string   kit file                                       OpenRCX rules of the tool's own extraction
``wire_rc``                       string   kit file                                       Tcl file whose set_wire_rc -signal line gives
                                                                                          the wire R and C of the estimate
``drc_deck``                      string   kit file                                       KLayout DRC deck whose routing rules check new
                                                                                          wiring
``klayout_tech``                  string   kit file                                       KLayout technology file with the GDS layer
                                                                                          numbers and unit of the deck
``mode.name``                     string   required                                       mode name, unique
``mode.sdc``                      list     required                                       SDC files of the mode, read in order
``corner.name``                   string   required                                       corner name, unique
``corner.role``                   string   required                slow, typical or fast  role of the corner (the first fast corner is
                                                                                          the leakage corner)
``corner.liberty``                list     required                                       every cell and macro Liberty of the corner
``corner.spef``                   string   required                                       SPEF of the start at this corner
``corner.rcx_corner``             integer  0                       0 or more              corner index in rcx_rules
``synchronizer.first``            string   required                                       first-stage registers, by instance or output
                                                                                          net
``synchronizer.last``             string   required                                       last-stage registers
``synchronizer.kind``             string   required                data or reset          kind of chain
``synchronizer.stages``           integer  2                       2 or more              registers in each chain
``protect.instances``             list     ``[]``                                         instances never edited
``protect.nets``                  list     ``[]``                                         nets never edited or rerouted
``cells.buffers``                 list     kit list                                       masters of buffers and load splits
``cells.delays``                  list     kit list                                       masters of hold delay cells
``cells.vt_order``                list     kit list                                       master-name endings from the slowest flavour
                                                                                          to the fastest
``cells.dont_use``                list     kit list                                       masters never chosen, unless listed in buffers
                                                                                          or delays
``cells.fill``                    list     kit list                                       plain fillers placed after routing
``cells.free``                    list     kit list                                       masters whose sites count as free
``budget.area_pct``               float    3.0               %     0 or more              standard-cell area allowance over the start
``budget.leakage_pct``            float    10.0              %     0 or more              standard-cell leakage allowance over the
                                                                                          start, at the leakage corner
``budget.hold_share_area``        float    0.4                     0 to 1                 share of the area allowance kept for hold
                                                                                          repair
``budget.hold_share_leakage``     float    0.1                     0 to 1                 share of the leakage allowance kept for hold
                                                                                          repair
``rounds.wiring``                 integer  2                       0 or more              wiring rounds before the wire-free round
``rounds.wire_free``              boolean  ``true``                                       run the last, wire-free round
``rounds.route_attempts``         integer  3                       1 or more              routes in a round before its settling route
``rounds.batch``                  integer  32                      1 or more              most setup candidates tried together
``setup.buffer_removal``          boolean  ``false``                                      draw buffer_removal candidates, which fail
                                                                                          sign-off's frozen placement
``setup.near_paths``              boolean  ``true``                                       credit a candidate at an endpoint only where
                                                                                          it lies on every path near its worst slack
``setup.shifts``                  boolean  ``false``                                      let a resize shift the cell and push its
                                                                                          neighbours along the row, which fails sign-
                                                                                          off's frozen placement
``setup.cuts``                    boolean  ``false``                                      draw cut candidates, one set of cells across
                                                                                          every near path of a group of endpoints
``setup.cut_window_ps``           float    2.0               ps    0 or more              largest saving that a cut seeks at an endpoint
``acceptance.tolerance_ps``       float    0.5               ps    0 to 0.5               loss allowed at a failing endpoint over the
                                                                                          whole run
``acceptance.guard_band_ps``      float    5.0               ps    0 or more              guard band of estimated slack in the first
                                                                                          round
``acceptance.coupling_guard_ps``  float    1.0               ps    0 or more              coupling guard of untouched neighbours in the
                                                                                          first round
``acceptance.cap_guard_ff``       float    1.0               fF    0 or more              capacitance guard of estimated nets in the
                                                                                          first round
``acceptance.guard_quantile``     float    0.95                    0 to 1                 quantile of the measured estimate error taken
                                                                                          as the next guard
``acceptance.guard_samples``      integer  30                      1 or more              fewest errors for a measured guard
``layout.search_radius_um``       float    10.0              um    0 or more              reach of a new cell from its pin or load
                                                                                          cluster
``layout.congestion_limit``       float    0.9                     0 or more              largest usage over capacity of a GCell and
                                                                                          layer after a change
``layout.route_layers``           list     ``["M2", "M5"]``        two layers             lowest and highest routing layer
``layout.max_displacement_um``    float    2.0               um    0 or more              how far legalization may move a new or resized
                                                                                          cell
``layout.route_margin``           integer  3                       0 or more              GCells kept round the changed nets in an ECO
                                                                                          route
``layout.route_iterations``       integer  12                      1 or more              detailed-router iterations of an ECO route
``layout.deck_check``             boolean  deck found                                     check each ECO route's new wiring with
                                                                                          drc_deck and fail the nets that add a marker
                                                                                          the start lacks
``layout.shift_sites``            integer  4                       1 or more              bound in sites on the distance a shift moves
                                                                                          each start cell from its place in the start
``run.threads``                   integer  2                       1 or more              threads of each worker, also used by replay
``run.timer_threads``             integer  run.threads             1 or more              threads of each scenario worker's timer, where
                                                                                          they differ from run.threads
``run.scenario_memory_gb``        float    4.0               GB    0 or more              memory limit of each scenario worker
``run.layout_memory_gb``          float    16.0              GB    0 or more              memory limit of the layout worker
``run.turn_lock``                 string   machine lock            path or off            lock file by which the runs of one machine
                                                                                          take turns for their large scratch sessions,
                                                                                          unless off
``repair.draws``                  integer  16                      1 or more              most setup draws in one round
``repair.trials``                 integer  4000                    1 or more              trials in one round after which no further
                                                                                          setup batch is tried
``repair.candidates``             integer  20000                   1 or more              candidates built in one round after which no
                                                                                          further setup draw starts
``limits.load_s``                 integer  1800              s     0 or more              time limit of a worker's load
``limits.command_s``              integer  600               s     0 or more              time limit of any other worker command
``limits.route_s``                integer  5400              s     0 or more              time limit of one route
``limits.extract_s``              integer  2700              s     0 or more              time limit of one extraction
``limits.repair_s``               integer  1800              s     0 or more              safety stop on the repair time of one round
================================  =======  ================  ====  =====================  ==============================================

.. END config-keys

4.2  Kit defaults
-----------------

The keys whose default above is a kit file or a kit list take the ASAP7
values below. New buffer and delay cells are taken in the first flavour of
``vt_order`` where the lists hold one.

.. Generated by tests/unit/test_user_guide.py from tregaron_eco/config.py.
.. BEGIN kit-defaults

==================  =================================================
Key                 Default
==================  =================================================
``rcx_rules``       ``$FLOW_HOME/platforms/asap7/rcx_patterns.rules``
``wire_rc``         ``$FLOW_HOME/platforms/asap7/setRC.tcl``
``drc_deck``        ``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc``
``klayout_tech``    ``$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt``
``cells.buffers``   ``BUFx2_ASAP7_75t_*``,
                    ``BUFx3_ASAP7_75t_*``,
                    ``BUFx4_ASAP7_75t_*``,
                    ``BUFx6f_ASAP7_75t_*``,
                    ``BUFx8_ASAP7_75t_*``,
                    ``BUFx12_ASAP7_75t_*``
``cells.delays``    ``HB1xp67_ASAP7_75t_*``,
                    ``HB2xp67_ASAP7_75t_*``,
                    ``HB3xp67_ASAP7_75t_*``,
                    ``HB4xp67_ASAP7_75t_*``
``cells.vt_order``  ``_ASAP7_75t_R``,
                    ``_ASAP7_75t_L``,
                    ``_ASAP7_75t_SL``
``cells.dont_use``  ``*x1p*_ASAP7*``,
                    ``*xp*_ASAP7*``,
                    ``SDF*``,
                    ``ICG*``
``cells.fill``      ``FILLER_ASAP7_75t_*``,
                    ``FILLERxp5_ASAP7_75t_*``
``cells.free``      every master of LEF class CORE SPACER
==================  =================================================

.. END kit-defaults


5  Commands
===========

The tool has the three commands below. CONFIG is a run configuration,
CHANGES a change list, START a start database and OUT the database that
replay writes.

=========================================  =====================================
Command                                    Action
=========================================  =====================================
``tregaron-eco check CONFIG``              checks the inputs with every worker
                                           loaded, and writes nothing
``tregaron-eco run CONFIG``                checks the inputs, runs every round
                                           and writes the outputs
``tregaron-eco replay CHANGES START OUT``  applies a change list to the start
                                           database and writes OUT
=========================================  =====================================

5.1  check
----------

``check`` reads the configuration, starts and loads every worker, and runs
every input check of section 6 in its order. It prints nothing and ends with
status 0 when every check passes. A configuration is best prepared with it,
because it stops at the first bad input with the same message that ``run``
would give, and it repairs nothing.

5.2  run
--------

``run`` runs the same checks, measures the start in every scenario and then
runs its rounds, as set by ``[rounds]``.

1. Each wiring round (``rounds.wiring``, 2 unless set) repairs electrical
   limits, then setup, then hold, on the current parasitics with estimates
   for the nets it changes. It then legalizes the new and resized cells with
   every other cell locked, routes the changed nets with all other wiring
   held, checks and fills, extracts every corner and compares every endpoint
   and pin with the start. A net that fails its route check is routed again
   with its blocking neighbours released. The changes on it are dropped
   before the last of ``rounds.route_attempts`` routes, or at once where no
   neighbour may be released, since a route on the same inputs gives the
   same wiring. A change
   dropped this way is not drawn again in a later round with the same edits,
   and its violations keep the reason ``route_failed``. Nets that
   still fail after the last route have their changes dropped in the same
   way and the nets left are routed once more, in a settling route. Nets
   that still fail after that get back the wiring they had when the
   round opened, with the round's changes on them and their neighbours dropped, and
   are checked again without a route. A round whose routes still fail is not
   good. A round whose own extraction shows nothing created or worsened is
   good. The next wiring round reverts the changes that caused
   a failure before it repairs.
2. The wire-free round (``rounds.wire_free``, on unless set) comes last. It
   makes Vt swaps between masters with equal pin shapes, and reverts of
   earlier swaps, so it needs no new wiring and its timing is exact on the
   last extraction. It repairs setup alone.

The output is the newest database that is good after the wire-free round.
Where the newest wiring round is not good and the changes that caused its
failures are all Vt swaps, the wire-free round reverts them. Where they
include other kinds, whose revert would need a route, the wire-free round
repairs forward instead. Each endpoint that the wiring round left worse than
at the start is then judged against its present value while the round
repairs, and the round's output must still compare good with the start. A
database with an electrical failure is not repaired forward (tregaron-eco
specification, section 7). If the newest wiring round is mended in neither
way, the run falls back to the newest good database before it, or to the
start, runs the wire-free round on it, and reports the changes of the
discarded rounds as ``discarded``. With ``rounds.wiring = 0`` only Vt swaps
are made, so hold and electrical violations of the start are not repaired.

The setup repair of a round works in draws. Each draw builds candidates from
the failing paths and tries them in batches, and a new draw starts while the
last one accepted a change. The work of a round is counted, so that the same
inputs and configuration give the same change list on any machine, loaded or
not. A round's setup repair stops at the first of the events below, which
report.json gives as the round's ``stop``.

==============  ================================================================
Stop            Event
==============  ================================================================
``converged``   a draw accepted nothing, or no setup endpoint fails
``draws``       the round has made ``repair.draws`` draws
``trials``      the round has made ``repair.trials`` trials, so the draw under
                way ends before its next batch
``candidates``  the round has built ``repair.candidates`` candidates, so no
                further draw starts
``wall_clock``  the round's repair has run for ``limits.repair_s``
==============  ================================================================

Trials of every repair count toward ``repair.trials``, but only the setup
repair stops on it, because the electrical and hold repairs each work
through a list fixed at the round's start. ``limits.repair_s`` is a safety
stop for all three repairs and should be set well above the time that the
counts take. When it binds, the coordinator log says so and the round's
stop is ``wall_clock`` whatever else stopped it, since a result that depends
on the machine's speed does not repeat. The repeat check of the test suite
fails on such a run.

Each round entry of report.json gives under ``setup_trials`` how the setup
candidates of each kind fared: how many were tried and kept, and how many
were rejected for making a failing endpoint worse, for breaking one that
met, or for another cause. ``guarded`` counts the rejections that the
guard bands alone made, and ``left_out`` the candidates that the estimate
of their losses on side paths refused before any trial (tregaron-eco
specification, sections 4.7 and 11.2.2). The coordinator log gives the
same counts for each draw.

5.3  replay
-----------

``replay`` reads START in a fresh OpenROAD session, loads the tool's Tcl
library and executes CHANGES. The change list records the netlist and wiring
digests of the start, of every round and of the result, and replay compares
each one as it reaches it. It repeats every edit, drop, legalization and
restore of the run in the same order, with the thread count of the run, and
compares the legalization's outcome with the record. Of the route attempts
of a round it routes only the last, because the wiring of a round does not
depend on its earlier attempts, and it runs no route check. It prints the
seconds of each round's route and their total, with the part spent waiting
for the turn. Its route sessions take the turn of the lock that
``TREGARON_TURN_LOCK`` names, else of the default lock, because replay reads
no run configuration. A lock file that cannot be opened stops it with status
2 before its session starts. OUT is written only when
every comparison holds.
START must be the database that the run started from, or replay stops with
status 2. The folder of OUT must exist, because replay does not create it.
Without it, replay stops at once with status 2 and
``FOLDER: no such folder for the replayed database``.

5.4  Output folder
------------------

``run`` writes the files below into ``output``. Files of an earlier run in the
same folder are replaced where the new run writes the same path, and are
otherwise left in place.

=========================  =====================================================
Path                       Contents
=========================  =====================================================
``final.odb``              result, routed and filled
``final.v``                its netlist, without physical-only cells
``changes.tcl``            change list (section 8)
``report.json``            report (section 7)
``report.txt``             the same figures for reading
``logs/``                  ``coordinator.log`` and one log for each worker
                           (``MODE_CORNER.log``, ``layout.log``), copied there
                           when the run ends
``work/round_N/``          database and netlist of each wiring round
                           (``round.odb``, ``round.v``), and one SPEF for each
                           corner (``CORNER.spef``) where the round was extracted.
                           ``work/`` is left empty when no wiring round runs
=========================  =====================================================

While a run lasts the logs are in a folder ``tregaron_logs_*`` under
``$TMPDIR``. After a failed step of the tool's own, ``final.odb`` and
``final.v`` are copies of the last good database (the start if there is
none), and the report is still written.


6  Exit status and messages
===========================

Every command ends with one of the statuses below.

.. list-table::
   :header-rows: 1
   :widths: 7 37 23 33

   * - Status
     - run
     - check
     - replay
   * - 0
     - The run finished, and its own final timing meets the bars: no hold-type
       violation except those left with a reason, no electrical violation,
       setup TNS at most 15% of the start's and WNS no worse than the start's
       in every scenario, area and leakage within ``budget.area_pct`` and
       ``budget.leakage_pct``, and a good output database.
     - Every input check passed.
     - OUT was written, and every digest matched.
   * - 1
     - The run finished with a bar missed, or a step of the tool's own failed
       (a worker that crashed, timed out or passed its memory limit, a route or
       extraction, an internal error). The outputs and the report are written
       in either case, after a failed step from the last good database.
     - A worker failed for a reason other than the inputs.
     - A step failed or a digest differs. OUT is not written.
   * - 2
     - Bad or unsupported input, found before any edit. The inputs are
       unchanged and no output is written, except that the workers' logs of
       the attempt are copied into ``logs/`` when that folder is left from an
       earlier run.
     - As for run.
     - CHANGES or START cannot be read, CHANGES is not a change list, START
       is not the database that CHANGES starts from, or the lock file of the
       turn cannot be opened.

A status of 2 comes with one line on standard error,
``tregaron-eco: error: SUBJECT: PROBLEM``, where SUBJECT names the file,
configuration key or object. A command line that cannot be parsed gives the
same status with the subject ``command line``. ``run`` reports a missed bar
or a failed step of status 1 in the status line of its report and prints
nothing. ``check`` prints ``tregaron-eco: failed: ...`` for a failed worker,
and ``replay`` prints ``tregaron-eco: replay failed: ...``. An error that
escapes the tool prints ``tregaron-eco: failed: TYPE: MESSAGE`` with its
traceback and ends with status 1. An interrupt (SIGINT or SIGTERM) stops the
workers and ends with ``tregaron-eco: interrupted`` and status 1, and then no
report is written.

The input checks run in the order below, and the first that fails ends the
command. The messages are given with example subjects.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Message
   * - TOML syntax, unknown key, missing key, wrong type, value out of range,
       duplicate name
     - ``config: unknown key budget.area``, ``mode func: duplicate name``,
       ``run.threads: 0 is below 1``
   * - unset variable, pattern that matches no file
     - ``lef: $FLOW_HOME is not set``,
       ``corner SS: liberty pattern matches no file``
   * - missing or unreadable file
     - ``build/start.odb: cannot read``
   * - lock file of the turn that cannot be opened
     - ``run.turn_lock: /scratch/turn.lock: cannot open (No such file or
       directory)``
   * - no corner of role slow or fast
     - ``config: no corner of role fast``
   * - tolerance over 0.5 ps
     - ``acceptance.tolerance_ps: 0.8 is over 0.5``
   * - output folder that holds an input
     - ``output: holds the input netlist``
   * - corner without SPEF
     - ``corner FF: no spef given``
   * - netlist that differs from the database
     - ``netlist: differs from the database (first: instance U123)``
   * - logic master without Liberty at a corner
     - ``corner TT: no Liberty for master XOR2x1_ASAP7_75t_SL``
   * - unrouted database
     - ``database: 14 nets without wiring (first: n_77)``
   * - SPEF that names unknown nets or leaves out routed ones
     - ``corner SS: spef names 3 nets the database lacks (first: n_9)``
   * - SDC object that matches nothing, or any other SDC error
     - ``mode func: func.sdc line 41: get_pins matches nothing``
   * - synchronizer entry that matches nothing or fails a chain test
     - ``synchronizer 3: last stage u_sync.q2 not reached``
   * - protect pattern that matches nothing
     - ``protect.nets: u_x/* matches nothing``
   * - ``wire_rc`` file without a ``set_wire_rc -signal`` line
     - ``$FLOW_HOME/platforms/asap7/setRC.tcl: no set_wire_rc -signal line``


7  Reading the report
=====================

7.1  report.txt
---------------

report.txt is at most 100 columns wide and holds the parts below, in this
order.

==========================  ==========================================================
Part                        Contents
==========================  ==========================================================
status                      ``status N: MESSAGE``, where MESSAGE is ``every bar met``,
                            ``bars missed: ...`` with each missed bar, or
                            ``failed step STEP: DETAIL``, then the failed steps, the
                            tool version, start time and run time
Scenarios (ps, counts)      for each scenario the start and end WNS and TNS, the
                            endpoints failing a hold-type check, and the pins over
                            an electrical limit (once for each limit)
Ledger                      area (um2) and leakage (pW): start, allowance, hold
                            reserve, spent by electrical, setup and hold repair,
                            now, and the candidates that the budget refused
Rounds                      one entry a round, wrapped to fit: draws, trials,
                            candidates, accepted, reverted and dropped changes,
                            routes, released nets, moved nets (and moved clock
                            nets), DRC markers left, good or not good, stop
                            (section 5.2), run time, then a ``seconds`` line
                            with the repair time, each route attempt's steps, the
                            deck checks, rechecks, settling, extraction, timing and
                            the wait for the turn (``turn``)
Violations left             the violations of the start that still fail, grouped by
                            reason, each with its kind, pin, scenario, start and end
                            value, and the figures of its reason
Changes by kind and round   a count of every change in report.json by kind and
                            round, whatever its status, reverts included
Output                      round of the output database, fall-back taken or not,
                            discarded rounds, output paths and digests
==========================  ==========================================================

WNS is the worst negative setup slack, 0 where nothing fails, and TNS the sum
over failing endpoints of their worst setup, max-delay or recovery slack. The
end values come from the tool's own timing of the output, not from sign-off.

7.2  report.json
----------------

report.json holds the same figures and every object behind them, under the
keys below (tregaron-eco specification, section 4).

============  ==================================================================
Key           Contents
============  ==================================================================
tool          version, command line, configuration path, start time, run time
status        exit status, message and failed steps
inputs        SHA-256 of every input file, start digests, start cell count,
              area and leakage
scenarios     each scenario with its SDC, Liberty, current SPEF and worker pid
protected     clock-network counts by mode, synchronizer chains (listed or
              found), configured objects, false-path counts by mode
summary       start and end figures of each scenario, as in report.txt
violations    every violation of the start (section 7.3)
changes       every change (section 7.4)
ledger        area and leakage records, spent by repair and by change kind
rounds        the figures of each round, with its draws, trials, stop, guard
              bands, estimate error
              (with the endpoints and nets that the estimate missed most, and
              the clock-only endpoints left out of it), coupling error, fitted
              factors, the factors fitted apart on the nets to a port, and the
              seconds of its steps (``seconds``), among them the wait of
              each scratch session for the turn (``turns``)
output        round of the output, fall-back, discarded rounds, paths, digests
resources     peak memory of each worker, number of routes, run time by step,
              and the lock of the turn with the sessions that took it and
              their total wait (``turn``)
============  ==================================================================

7.3  Violations and their reasons
---------------------------------

A violation is a check that fails at the start, one for each kind, pin and
scenario. Its ``start`` and ``now`` values are slacks in ps for the timing
kinds (setup, hold, max_delay, min_delay, recovery, removal) and excesses
over the limit for the electrical kinds (slew in ps, capacitance in fF,
fanout as a count). Its status is ``fixed`` or ``left``, ``fixed_by`` lists
the changes that act on it, and a violation left carries a reason, one code
with the figures that prove it. The codes are listed below (tregaron-eco
specification, section 14).

======================  ============================================================
Code                    The violation was left because
======================  ============================================================
protected_synchronizer  a fix could act only inside a synchronizer chain
clock_net               the pin or net belongs to a clock network
false_path              its failing path is false in that mode
no_setup_margin         no pin of the hold path has setup slack for the delay needed
                        in every scenario
no_free_site            no free site lies within the search radius of a pin with
                        margin
no_routing_room         every site with margin lies behind GCells over the
                        congestion limit
leakage_budget          the cheapest candidate would cross the leakage allowance
area_budget             the cheapest candidate would cross the area allowance
macro_arc               the slack is lost in a macro's own arc
would_worsen            every candidate made another pin worse (pin and scenario
                        given)
path_exhausted          every cell of the failing paths is at its fastest flavour,
                        has no larger size that fits, is protected, or had every
                        candidate rejected (the rejected ones listed with their
                        own reasons)
buffer_removal_off      as path_exhausted, but start buffers on the worst path
                        could be removed if ``setup.buffer_removal`` were set
route_failed            its change was dropped after routing
fallback                its change was in a round that the fall-back discarded
round_limit             candidates remained after the last round
time_limit              the round's repair stopped at ``limits.repair_s``
work_limit              the round's setup repair stopped at one of its ``[repair]``
                        counts (the count reached and its limit given)
======================  ============================================================

A ``path_exhausted`` reason names the worst startpoint and sorts the path's
cells into states. ``fastest`` cells have no faster flavour and no stronger
size, ``no_room`` cells have a stronger size that does not fit beside them,
``protected`` cells are those of section 9, and each ``rejected`` entry gives
the kind, master and own reason of a candidate tried on that cell.

7.4  Changes
------------

A change is an accepted candidate, a revert or a drop. Each has an id, the
round that made it, its kind, its edits in order, the violations it targets,
the instances and nets it added, its area and leakage cost, and a status:
``kept``, ``reverted``, ``dropped`` (its route failed) or ``discarded`` (its
round was left out by the fall-back). A revert also names the change that it
undoes (``reverts``) and its cause (``cause``, ``worsened`` or ``route``),
both of which are null in a change of any other kind. The kinds are
``vt_swap``, ``resize``, ``buffer``, ``delay``, ``load_split``,
``pin_swap``, ``clone``, ``downsize``, ``buffer_removal``, ``flop_resize``
and ``revert``. A new instance is named ``eco_rROUND_ID_K`` and its output
net ``eco_rROUND_ID_K_n``, where ID is the change and K counts the cells of
the change from 0.


8  The change list
==================

changes.tcl records every step of the run in the order executed, including
the changes that a later step dropped, so that replay meets the same
obstacles in the same order. It holds only calls to the procedures of the
tool's Tcl library (namespace ``eco``, ``tregaron_eco/tcl/eco.tcl``), which
replay loads. The outline of a change list follows.

.. code-block:: tcl

   # Change list written by tregaron-eco 1.0, replayed by tregaron-eco replay
   eco::begin 2 -netlist DIGEST -wiring DIGEST -lef {...} -route_layers {M2 M7} -threads 2 -route_margin 3 -route_iterations 12
   eco::round 1 wiring
   ...edits, fill removal, legalization, route attempts and route checks, fill...
   eco::end_round 1 -netlist DIGEST -wiring DIGEST
   eco::round 2 wire_free
   ...Vt swaps and reverts...
   eco::end_round 2 -netlist DIGEST -wiring DIGEST
   eco::finish -netlist DIGEST -wiring DIGEST

The procedures are listed below.

===================================================  =========================================
Procedure                                            Records
===================================================  =========================================
``eco::begin``                                       start digests and the layout settings
``eco::round``, ``eco::end_round``                   a round and its digests at the end
``eco::vt_swap``, ``eco::resize``                    a master swap in place
``eco::insert``                                      a new buffer, delay or load-split cell
``eco::swap_pins``, ``eco::clone``                   a pin swap, a driver clone
``eco::remove``, ``eco::move``                       removal of an inserted or cloned cell or
                                                     of a start buffer, move of an inserted cell
``eco::revert``, ``eco::drop``                       that the edits below undo an earlier change
``eco::remove_fill``, ``eco::legalize``,             the layout steps of a wiring round
``eco::release``, ``eco::route_tried``,
``eco::route``, ``eco::restore``,
``eco::recheck``, ``eco::check_routes``,
``eco::fill``
``eco::finish``                                      the digests of the result
===================================================  =========================================

Each route attempt of a round but the last is an ``eco::route_tried`` line.
It stays in the record with the releases and route checks around it, and
replay routes only the round's ``eco::route`` line. The change-list version
in ``eco::begin`` is 2, and replay refuses another version.

Discarded rounds follow ``eco::finish`` as comment lines, so the record is
complete and replay is unaffected. The change list replays on its own start
database alone, because ``eco::begin`` first compares that database's
digests with those it records.


9  What the tool does not touch
===============================

The tool leaves the objects and masters below alone. The protected objects
are found when the workers load, the clock network in every mode.

========================  ===================================  =========================================
Object                    How it is found                      Why
========================  ===================================  =========================================
clock network             every pin, net and cell from each    a change there moves clock arrival at
                          clock source to the clock pins of    many registers in every scenario. ECO
                          registers and macros, with the       routes hold clock nets as fixed wiring,
                          mode's case analysis, and the        and a round that moves one is not good
                          divider of each generated clock
synchronizer chains       the listed chains and those that     the stages must stay as the crossing
                          the search finds (section 3.5):      list gives them. The net into the first
                          registers, and the cells and nets    stage is not protected, so its slew and
                          between stages                       the crossing's max- and min-delay limits
                                                               can still be repaired there
SRAMs and other macros    LEF class BLOCK                      a macro has no other master to take and is
                                                               placed by the floorplan. Slack lost in its
                                                               own arc is left as macro_arc, and a hold
                                                               fix in an SRAM pin channel that finds no
                                                               room moves up the path to the next pin
physical cells            LEF class CORE SPACER, CORE          fillers and decaps count as free sites and
                          WELLTAP and ENDCAP                   are removed where a new cell goes. Fill
                                                               after routing uses plain fillers alone,
                                                               because decaps placed after routing can
                                                               break spacing to wires
configured objects        ``protect.instances``,               the block owner's own choice
                          ``protect.nets`` and the SDC's
                          ``set_dont_touch``
dont_use masters          ``cells.dont_use`` (the kit's        not chosen for a new or swapped cell
                          fractional sizes, scan flops and     unless listed in ``cells.buffers`` or
                          clock gates by default)              ``cells.delays``. Vt swaps keep to this
                                                               rule as well, because a flavour swap of a
                                                               half adder in a fractional size crashed
                                                               the timer
start placement           every start cell                     start cells never move. Legalization locks
                                                               every cell but the new and resized ones,
                                                               so that replay reproduces it, and sign-off's
                                                               frozen placement check fails a start cell
                                                               that moved or was removed
========================  ===================================  =========================================

Registers get two further rules. A register is not cloned, because its copy
would need an edited clock net, and it changes master only in place, by a Vt
swap or by launch-flop sizing, both of which keep the shapes of its pins on
protected nets (the clock pin among them). A start buffer is removed only
when ``setup.buffer_removal`` is set, and a run with that key set cannot pass
sign-off with placement frozen.


10  Limits and known issues
===========================

The tool is written for ASAP7 blocks of the stock flow. Its kit defaults
name ASAP7 masters and platform files, and a cell it inserts has one input
and one output. Pin swaps, driver clones, downsizes, buffer removal and
launch-flop sizing need new wiring and are drawn in wiring rounds alone.

The open weaknesses of the tool, each with its reason and the run that shows
it, are kept in the README under Known issues and are not repeated here. They
should be read before the figures of a run are relied on.


11  Worked example: the reduced FFT engine
==========================================

11.1  Setup
-----------

The reduced FFT engine is the CI configuration of the FFT engine (FFT engine
specification, section 10): N = 64, 10-bit data, 12-bit twiddles and 12
fakeram7_64x21 SRAMs, with both modes and every crossing of the full size.
``make eco-reduced`` builds its start and runs the tool on it. It is run
from the root of the checkout and needs the stock flow, Yosys, OpenROAD,
OpenSTA (``sta``, for the judge), sign-off (``signoff``) and
``tregaron-eco`` on the PATH (section 2), with ``FLOW_HOME`` set.

The target first builds the start with ``make fft-reduced-start``, which
takes the block through the stock flow at a core period of 1,600 ps into
``build/fft-reduced-p1600``. The flow runs with ``NUM_CORES`` threads, every
core of the machine unless it is set. A stage whose inputs are unchanged
since its last run is kept. The start meets timing at its own period, so
``make fft-reduced-start`` also writes copies of the mode SDCs at a core
period of 1,450 ps into ``build/fft-reduced-p1600/sdc-eco``, where setup
fails at the slow corner. The target then runs ``tests/eco/run_block.py``
on the block description ``tests/cases/fft/eco-check-reduced.toml``, which
creates ``build/eco/fft-reduced-check`` and takes the steps below.

.. code-block:: sh

   tregaron-eco check tests/cases/fft/eco-reduced.toml
   tregaron-eco run tests/cases/fft/eco-reduced.toml
   tregaron-eco replay build/eco/fft-reduced/changes.tcl \
       build/fft-reduced-p1600/results/asap7/fft_reduced/base/6_final.odb \
       build/eco/fft-reduced-check/replay.odb

These commands can be given by hand in the same order, after
``mkdir -p build/eco/fft-reduced-check`` for the replayed database (section
5.3). Beside them, sign-off runs on the start (timing), and the judge then times the start
with sign-off's extraction. After them, sign-off runs on the result (timing,
frozen, placement and routing), and the judge times the result and compares it
with the start. Sign-off of the start ends with ``SIGNOFF PARTIAL`` and its
slack ``OPEN``, because the start misses setup at 1,450 ps and that failure is
on sign-off's pending list (row ``eco-fft-reduced-start:slack``). The target
fails unless ``check`` and ``run`` end with status 0, replay and every
sign-off and judge step succeed, and the judge passes every bar. Its last line
is then ``RUN_BLOCK PASS``.

The tool writes into ``build/eco/fft-reduced``. The step logs, the replayed
database, the judge's figures (``judge-start.json``, ``judge-result.json``),
the judgement (``judgement.md``) and the status and time of each step
(``summary.json``) go to ``build/eco/fft-reduced-check``. Sign-off writes
into ``build/signoff/fft-reduced-start`` and
``build/signoff/fft-reduced-result``.

The run configuration ``tests/cases/fft/eco-reduced.toml`` uses the inputs
below.

========================  =====================================================
Input                     Value
========================  =====================================================
database, netlist         ``6_final.odb`` and ``6_final.v`` of the reduced start
modes                     func and bringup, from ``sdc-eco``
corners                   SS (slow), TT (typical) and FF (fast), each with the
                          NLDM Liberty that the pattern of section 3.3 matches
                          (20 files, of the RVT, LVT, SLVT and SRAM flavours)
                          and ``fakeram7_64x21.lib``
SPEF                      the flow's ``6_final.spef``, the same for every corner
synchronizer chains       11 entries, 7 of kind data and 4 of kind reset
rounds                    ``wiring = 0``: the wire-free round alone
run                       ``threads = 2``
========================  =====================================================

Six scenario workers and one layout worker are therefore started. With no
wiring round the run makes only Vt swaps, and nothing is routed or
extracted.

11.2  Figures of a run
----------------------

The figures below are those of one run of ``make eco-reduced`` at commit
babdb9e, on a start that ``make fft-reduced-start`` had built from the flow
inputs of that commit. The judge read the same start figures as the run
record "Reduced FFT engine start (CI configuration)" (19,909 standard cells,
2,333.369 um2). The steps ran at low priority on three cores of a machine
loaded by other flows and tool runs, and took the times below, as
``summary.json`` gives them (766 s in all).

===========================================  =====  ========
Step                                         Exit   Time (s)
===========================================  =====  ========
tregaron-eco check                           0      74
tregaron-eco run                             0      259
tregaron-eco replay (digests equal)          0      37
sign-off, start at 1,450 ps                  0      353
sign-off, result                             0      331
judge, start                                 0      112
judge, result                                0      65
judge, comparison                            0      0.3
===========================================  =====  ========

The wire-free round accepted 143 Vt swaps, all from RVT to LVT, of 649
candidates in one draw, and left no violation. One of them swapped a register
(a DFFHQx4) in place. The judge's figures, taken on sign-off's extraction of
each layout, are given below. The other five scenarios had no setup, hold or
electrical violation before or after.

==========================  =========  =========
func/SS                     Start      Result
==========================  =========  =========
WNS (ps)                    −75.27     0.00
TNS (ps)                    −1,395.28  0.00
failing setup endpoints     42         0
hold failures               0          0
electrical violations       0          0
==========================  =========  =========

The block figures of the same run are listed below. The specification allows
103% of the start's area and 110% of its leakage.

==============================  =========  ==================
Figure                          Start      Result
==============================  =========  ==================
standard-cell area (um2)        2,333.369  2,333.369
leakage at FF (nW)              7,077.9    7,136.3 (+0.82%)
RVT cells                       18,871     18,728
LVT cells                       695        838
SLVT cells                      343        343
==============================  =========  ==================

The tool's own report gave the same setup figures (func/SS WNS −75.3 to
0.0 ps, TNS −1,395.3 to 0.0 ps) and the same leakage (7,077,931.7 pW at the
start, 58,329.7 pW spent on setup). Sign-off's result run passed every
check that it ran, among them slack, frozen, placement and routing, and the
judge's comparison ended with JUDGE PASS.

A run at another commit can give other figures, because the tool's setup
repair is still being changed. The README's status table gives the state of
the tool's runs.
