# Full-size FFT engine start

This record is of the start built before commit fe7bcad. That commit
changed the RTL and constraints, and the first start was built again as a new
start with a new baseline (runs/fft-starts-rebuilt.md).

This is the start and baseline of the full-size FFT engine (N = 1,024,
16-bit data, 18-bit twiddles, 12 fakeram7_256x32), frozen at a core period
of 1,335 ps. It was built by tests/cases/fft/flow/run_flow.sh full 1335
(`make fft-start` with the committed SDC) on the flow inputs of commit
15d642d, with the stock repair bounded as runs/fft-flow-attempts.md,
section 11, describes. Synthesis, floorplan and placement ran on four
cores of a loaded machine, the later stages on five.

## Period

Two candidates of the bounded flow were routed. On the flow's own
extraction, func/SS read the figures below (OpenSTA on 6_final.v and
6_final.spef with the mode SDC at each period).

| Period (ps) | func/SS WNS (ps) | Share of the period | func/SS TNS (ps) | RVT cells |
|---|---|---|---|---|
| 1,335 | -115.9 | 8.7% | -2,222.8 | 72.8% |
| 1,360 | -83.0 | 6.1% | -1,010.4 | 72.8% |

Both lie in the band of 5 to 10% negative. The start is 1,335 ps, which
leaves the tool the larger repair. Sign-off and the judge then read the
same WNS and TNS at 1,335 ps (below).

The plan asks for at least 80% of the standard cells RVT, and the
requirements for a start that is mostly RVT with its slow-corner WNS 5 to
10% of the period negative. With this flow the two do not meet. The stock
repair, given all three flavors, swaps cells to SLVT wherever setup fails:
at 1,750 ps, where it closed setup on an earlier candidate (sources before
the last RTL change), 88.6% of the cells stayed RVT; at 1,335 and 1,360 ps,
where it leaves the WNS in the band, 72.8% did. Between those points the
RVT share falls about 4 points for each 100 ps, so 80% would
come near 1,540 ps, where the stock repair closed setup at the global
route (1,450 and 1,600 ps, runs/fft-flow-attempts.md, section 7). The
start keeps the requirements' figures, a WNS in the band and a mostly RVT
start, and misses the plan's 80% floor by 7.2 points.

## Figures

The judge (tests/judge/judge.py measure tests/cases/fft/judge.toml) timed
sign-off's netlist and extraction of the start in each scenario. Setup
fails in func/SS alone. Hold and the electrical limits are met everywhere.

| Scenario | WNS (ps) | TNS (ps) | Setup failures | Hold failures | Electrical |
|---|---|---|---|---|---|
| func/SS | -115.89 | -2,222.84 | 47 | 0 | 0 |
| func/TT | 0 | 0 | 0 | 0 | 0 |
| func/FF | 0 | 0 | 0 | 0 | 0 |
| bringup/SS | 0 | 0 | 0 | 0 | 0 |
| bringup/TT | 0 | 0 | 0 | 0 | 0 |
| bringup/FF | 0 | 0 | 0 | 0 | 0 |

The block figures below come from the same measurement, at the FF corner.

| Figure | Value |
|---|---|
| Cells | 38,507 (38,495 standard cells, 12 SRAMs) |
| Standard-cell area | 4,333.6 um2 |
| Core area | 13,731 um2, of it 4,213 um2 SRAMs |
| Standard-cell utilization of the core outside the SRAMs | 45.5% (placement density setting 0.65) |
| Utilization of the whole core (standard cells, 88.7 um2 of taps and the SRAMs, fill and decap left out) | 62.9% |
| Standard-cell leakage | 74,313.6 nW |
| RVT | 28,027 cells (72.8%), 2,881.3 nW (3.9%) |
| LVT | 2,345 cells (6.1%), 2,345.8 nW (3.2%) |
| SLVT | 8,123 cells (21.1%), 69,086.5 nW (93.0%) |
| Pointer-bus clock spread | at most 5.86 ps at launch and 5.86 ps at capture, against 50 ps |

The whole-core utilization is sign-off's utilisation_pct of the rebuilt
start (section Sign-off), (4,333.6 + 88.7 + 4,213.4) / 13,731.2 um2.

Synthesis gave 33,750 cells (sign-off's size check). Against the plan's
estimate of about 45,000, the README's known issues give the reason.

## Sign-off

Each group ran with its own output folder.

| Group | Command | Verdict |
|---|---|---|
| timing | `signoff run signoff/fft.toml --only timing --out build/signoff/fft-start` | slack failed, every other check passed |
| logic | `... --only logic --out build/signoff/fft-start-logic` | passed (size, structure, equiv, crossings 12 of 12, rtl) |
| layout | `... --only layout --out build/signoff/fft-start-layout` | placement, grid, macros and routing passed; power and IR drop could not run |

Sign-off's timing group read:

    FAIL  slack        47 of 48 items passed, 149 s
            fail setup/func/SS: -0.11589 ns (at least 0), u_core.twiddle_data_q[63]$_DFF_P_/Q to u_core.u_butterfly.g_multiply[2].im_im_q[35]$_DFF_P_/D; 47 of 3216 endpoints miss, by 2.223 ns in all
    figures: period_ns=1.335 setup_slack_ns=-0.11589 hold_slack_ns=0.003431 timed_endpoints=6842 exceptions=38 excepted_endpoints=4544 max_delays_ns=5.2

The slack failure is the tool's work, so it is on the pending list
(signoff/pending, row fft:slack). The electrical check passed, so it has
no row. The kit has no antenna rules (N/A). Power and IR drop needed a
bench workload that designs/fft.json did not give, and the function group
and the DRC and LVS decks were not run on this build.

The start was rebuilt on commit 6a14a2c from the same frozen inputs, and
sign-off read the same cells, area and slack from it. With the testbench
named in designs/fft.json and the GDS streamed, every group ran on the
rebuilt start (runs/signoff-full.md): function, logic, layout (power
34.25 mW, IR drop 0.44%) and the DRC and LVS decks passed, and timing is
open on the slack above.

The flow's own repairs at the tree and global-route stages worked on hold
misses of up to -430 ps at the output registers, which a timer with one
corner loaded does not see (runs/fft-flow-attempts.md, section 11), and
added about 1,900 buffers for them. Sign-off reads a hold slack of
+3.4 ps.

## Run time

The step logs give the time below (tests/cases/fft/flow/flow_figures.py).

| Stage | Elapsed (s) | Peak memory (GB) |
|---|---|---|
| Synthesis | 289 | 0.36 |
| Floorplan | 564 | 0.82 |
| Placement | 634 | 1.17 |
| Clock tree, with repair | 1,893 | 1.90 |
| Global route, with repair | 2,531 | 2.27 |
| Detailed route | 3,474 | 10.83 |
| Fill and final report | 190 | 2.26 |
| All | 9,574 | 10.83 |

## Placement

![Placement of the full-size start](pictures/fft-start-placement.png)

## Frozen files

These files fix the start. Their SHA-256 digests are those of commit
15d642d, with signoff/pending excluded since it follows the tool's work.

| File | SHA-256 |
|---|---|
| tests/cases/fft/rtl/fft_reset_sync.sv | `512c7f9c8b19e775d6ec905ad1b9bc63b43e9fb93fed7a60f93c8f9d2e073642` |
| tests/cases/fft/rtl/fft_sync.sv | `c6843f919c37e66d3533f063678b15215ab9d85f88e5dd0cb39c93e7bca7155d` |
| tests/cases/fft/rtl/fft_fifo.sv | `9ac3869dbc47634c2fb896108900acf43bc87973cb95788cd057df020f878786` |
| tests/cases/fft/rtl/fft_host.sv | `868ef1ee3998893f00907e46698d71a27b8b3c59f4250f9db008adcd17003cea` |
| tests/cases/fft/rtl/fft_ram.sv | `03315a18ddafa70847500984b652bfa1332dd1b66ed4770bed5a16d259b0e078` |
| tests/cases/fft/rtl/fft_address.sv | `4519d00d869b8541a544d206e2ff684710dad798e0ebda19f3d601f07b3ebb29` |
| tests/cases/fft/rtl/fft_butterfly.sv | `8a154468d2a68a7c821fbe01ea12a6120b9715443ac052070ef669a818f946b2` |
| tests/cases/fft/rtl/fft_core.sv | `7953159406a3210ca3d1dd92400bdade87d468fac1ebf8f3d44cc47ebba44273` |
| tests/cases/fft/rtl/fft_output.sv | `245297d9ef0fc18e4947fd1256386163ef4e45a6a2da4c9d4e4c59fb4fe1deaa` |
| tests/cases/fft/rtl/fft_engine.sv | `47a8014296148e13701446093b230f11758b74cefbc380551899a24e35a8a60f` |
| tests/cases/fft/rtl/files.txt | `bb67ac593705a79ff478a0d05fb2f5757c7aff7fb3dec85c834eff648d94c0aa` |
| tests/cases/fft/sdc/flow.sdc | `570d6984fd4ce33fb49ccd625f872fe2bfc1e6bcf8c4afeccfbe93f5c1164f41` |
| tests/cases/fft/sdc/func.sdc | `0e1452fe0be580d4258ea6678890e3ecde1d28da92bca1835a88c84737c62817` |
| tests/cases/fft/sdc/bringup.sdc | `59df67d84f74d738e8353448cb35d6d8dce4249d3beb71ffce1cdc7cb5679678` |
| tests/cases/fft/flow/config.mk | `27b023380aa9c8ca14033e5a57ff630b9f5ebd9fe8ed38118ebedeb13ce0460e` |
| tests/cases/fft/flow/post_synth.tcl | `1195dc6bc8f1c70018bc36098def1d0caee7febad1bb34346140c66cfff3b092` |
| tests/cases/fft/flow/place_macros.tcl | `9b933c985e3ad688761b71e300244f07fe4bd368b86ef016f1670a83117c2416` |
| tests/cases/fft/flow/post_cts.tcl | `b1511ef940fab26e88168e80e27d69342e8c4d40c47f65915797d47584e13944` |
| tests/cases/fft/flow/bound_repair.tcl | `a2cec5bd6001ebd2d9dedf2fd7628767f57a1726c6219908754924d47e998d4e` |
| tests/cases/fft/flow/run_flow.sh | `fec18343b00fe74230cfb2de52b7cc44229c4c8fe15941cb6fd1abe2225763d0` |
| designs/fft.json | `b66240786afa782d68789de8da2e82f19de5b2a811b444ac14e70aa3d6be9031` |
| signoff/fft.toml | `b37da868e25b9e40ee8fc1ca167bac2192ecfb3703b3362cbdd1ef7b29176060` |
| signoff/fft.limits.toml | `5653ab3558b3dc9daa25f0f52822571a79e009783ab7c58c6c79420c7adfd014` |
| signoff/fft-crossings.toml | `0456467e75f39bccf429872bd4e507c4b3e62dc222cfc5893855dc3d114544c5` |

Two of these files changed after the start was frozen, and neither
changes the layout or the constraints. designs/fft.json gained the
testbench that sign-off's function, power and IR-drop checks run, and
signoff/fft.toml the path of the streamed GDS that its decks read. Their
digests are now `9577f1cfba46ca4b29ffdc53e5fa73d7555930768d226611603857decc62187a`
and `44f9c9f47c34ce7b2217654efe23be3bfbb3facd23a79a2161c849e5e74b1405`
(runs/signoff-full.md, section 8). run_flow.sh changed too, for the CI
size, CI's parallel make and stage stamps counted from the case folder,
none of which changes a command of the full-size flow; the release run's
rebuild gave a netlist, DEF and SPEF equal to those of this start
(runs/release-1.0.md, section 2). Every other file keeps its digest
above, and `signoff lock` reports that none of its four locked files is
missing or changed.

## Rebuild on a new machine

The build folder did not survive a change of machine, so `make fft-start`
ran again on commit 366dbe7 from the frozen inputs, at NUM_CORES=12 and
beside helper sessions, in 5,631 s (detailed routing 1,176 s at a peak of
13.3 GB). The judge and sign-off's timing group read the same figures as
at the freeze: func/SS WNS -115.89 ps and TNS -2,222.84 ps over 47
endpoints, every other scenario met, hold slack +3.4 ps
(runs/tool-full-attempts.md, section 21). The SHA-256 digests of this
build's outputs are given below, so that a later rebuild can be compared
byte for byte, except the SPEF, whose date line differs from build to
build; those of the earlier builds were not recorded.

| File | SHA-256 |
|---|---|
| 6_final.v | `45fae4396e9282492fbaa6d2cc97c4b8cc0234bd64bef1c9b83ba74210b587bb` |
| 6_final.def | `cb82f470738313d207e9b2f2fef2d0e409481c72a8e021cfbc5d5b9dc5ccf31c` |
| 6_final.sdc | `776cc2e928ac4128df2a457a8a7ec17480e2cde3534ea1fd4319fcf9a885bab1` |
| 6_final.spef | `e95cc189f32b09042b5e0f6041d7c292ed974987ad3abe36d76d0d049a9888ab` |

A second change of machine emptied the build folder again, and `make
fft-start` ran from an empty folder on commit 8b4c9d5 at NUM_CORES=6,
beside the LDPC start's rebuild. It took 1 h 1 min 36 s with a peak
resident size of 11.8 GB (detailed routing 1,214 s at 11.27 GB), and its
6_final.v and 6_final.def matched the digests above
(tests/cases/fft/flow/start-full.sha256), as did its 6_final.sdc. The
sign-off groups were not run again on this build; the timing group ran as
the first step of the tool run that followed it.

