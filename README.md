# burdekin

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of a power-quality recorder, built as a hard macro in IHP SG13G2 at 102.4 MHz. It splits four voltage and four current channels of 512 kS/s samples into 76 bands of 2 kHz between 0 and 152 kHz, and sends the RMS value of every band and channel once per window, together with the samples of the 0 to 2 kHz band. Two pairs of multiply-accumulate lanes run a 16-tap orthogonal filter pair seven levels deep from a 64-entry register file fed by four history SRAMs. Two more SRAMs hold the band sums.

![Layout](runs/layout_small.png)

*Final layout of release 2.1's release run: the six SRAM banks in grey, the units coloured by instance name, clock-tree buffers as black dots, spare-cell groups as red rings, supply straps faint (scripts/layout_picture.py on the final DEF, as `make layout-picture` draws it).*

**Release 2.1: commit 8468ee6.** Signed off: "SIGNOFF PASS burdekin: 30 passed" from `signoff run --release`, with the locked limits compared and every goal met. Release 2.1 is release 2.0 with an antenna diode at every bank input and beside every cell input that a bank output drives (doc/specification.rst, section "Antenna diodes at the banks"), because release 2.0's layout breaks the antenna rule on its GDS at bank inputs (design review, row F2). Its release run is `make signoff THREADS=8` from a clean clone of commit 9f1cfeb with an empty build folder: the whole sign-off ended "SIGNOFF PASS burdekin: 29 passed", and the project's own checks passed but for the new antenna check, which failed on a path fault of its script. Commit 8468ee6 mends the script, and in the same clone at that commit `make check-antenna-gds` passes on the release GDS and `signoff run --release` ends as above (runs/release_2_1.rst). The RTL and constraints are release 2.0's.

**Release 2.0: commit e326a40.** Signed off: "SIGNOFF PASS burdekin: 30 passed" from `signoff run --release`, with the locked limits compared and every goal met. Release 2.0 is a new layout of the block from its RTL, at release 1.2's outline, pins, pin order, macro placement and supply straps. Against release 1.2 it holds the window-start hold in the RTL, an input queue of eight beats, RTL checks that rest in scan shift, and 84 groups of spare cells for a later metal-only ECO (doc/specification.rst, sections "Input queue" and "Spare cells"). Its release run is `make signoff THREADS=8` from a clean clone of e326a40 with an empty build folder (runs/release_2_0_second.rst). Every check of that sign-off passed with the locked limits compared, the hold goal among them (+0.034 ns at fast against 0.030), but the run ended "SIGNOFF FAIL burdekin (not signed off): 28 passed; failed: clocks" because five rows of tb/pending for port-skew items of the first release run had nothing left to fail under them. Commit 9e568c0 removes the rows, and `signoff run signoff/burdekin.toml --release` on the same build then ended "SIGNOFF PASS burdekin: 30 passed; not applicable: frozen, rebuilt, levels, faults", with record 19 of 19. `make signoff THREADS=8` repeated in the same clone at commit 42c86b8 reused every flow stage by content key, and its sign-off ended "SIGNOFF PASS burdekin: 29 passed" with the same figures. That make signoff exited 0 after 65 min, with every own check passing. `make views` in the release clone passes its check, and `make compare-views` puts the models within the margins of doc/integration.rst. The project's own checks pass, the spare-cell and drop-in checks among them. The runs of designs/burdekin_more.json, with the bench cases of commit 1153c88, pass at RTL and at gate level on the release build's synthesized and final netlists (runs/release_2_0_second.rst, section "Bench case hold_reset"). The first release run, at commit 56464e8, failed the clocks check on a chain of delay buffers across a bank (runs/release_2_0.rst). Release 1.1's RTL was frozen at commit 16d4ab2 and release 1.0's at commit 8ce4cfd.

**Release 1.2: commit 22c6cca.** Signed off: "SIGNOFF PASS burdekin_eco1: 30 passed", with the locked limits compared, the frozen check passed and every goal of the ECO met, and the project's own checks pass. Release 1.2 fixes a deadlock of release 1.1 (design review, row E1) as a functional ECO on release 1.1's final database: two gates, one delay cell and one antenna diode, with ports, pins, placement and clock tree unchanged and 9 nets rerouted (doc/specification.rst, section "Window-start hold in earlier releases"). The release run is `make signoff THREADS=8` from a clean clone of that commit with an empty build folder. It rebuilt release 1.1 byte for byte ("SIGNOFF PASS burdekin: 29 passed") before the ECO. After it, `signoff run signoff/burdekin_eco1.toml --release` on the same build ended "SIGNOFF PASS burdekin_eco1: 31 passed" (runs/release_1_2.rst). Later commits add the bench case `hold_reset` to the patch, let `make signoff` run the ECO's extra bench cases at gate level too, and add the records of that run. The RTL, flow stages and ECO script are those of the release commit.

**Release 1.1: commit 0e2919d.** Signed off: "SIGNOFF PASS burdekin: 29 passed", with the locked limits compared, and the project's own checks pass. The release run is `make signoff THREADS=8` from a clean checkout of commit 26e8e9c with an empty build folder, repeated at commit 0e2919d in the same clone after the ECO's clock-pin step was widened to the clock gates (runs/release_1_1.rst). The workload power is 39.30 mW against the goal of 50.0 mW. Release 1.1 adds clock gates to the register groups that load seldom (doc/specification.rst, section "Clock gating"). An earlier cut, commit c386346, ended SIGNOFF OPEN on three port-skew items that this release closes.

**Release 1.0: commit 3eb7519.** Signed off by `make signoff` at commit 7c8065b from a clean checkout ("SIGNOFF PASS burdekin: 29 passed"), at 61.74 mW. It stays buildable from its commit, with the limits file of that commit. The locked limits now carry the power goal, so a rebuild of release 1.0 under them fails the lock comparison and that goal (doc/release_notes.rst).

## Targets

Every figure below comes from release 2.0's second release run (runs/release_2_0_second.rst), unless the run column names another. Release 1.2's figures are in its record and in the release notes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Workload power, typical corner, functional mode | at most 50.0 mW | 48.61 mW (release 2.0: 48.62 mW, release 1.2: 39.30 mW, release 1.0: 61.74 mW) | signoff power, bench `workload` |
| Throughput | 200 cycles per frame | 200 | bench `workload` |
| Back-pressure at one frame per 200 cycles | 0 cycles | 0, and 0 with a five-beat configuration packet behind frames | bench `workload`, `config_after_frame` |
| Sustained frames | at least 1,536 | 2,049 | bench `workload` |
| Level-7 response, every channel at one frame every 200 cycles | at most 60 frames | 57 frames (five-lane bench: 54) | bench `workload` |
| Register-file read to bank write | at most 7 cycles | 6 | RTL assertion, every bench run |
| Bank read to register-file write | at most 4 cycles | 3 | RTL assertion, every bench run |
| Coverage | 90% of lines and branches | 99.6% and 99.0% | signoff coverage |
| Mutants | 85% overall, 70% in control | 90% (27 of 30) and 100% (20 of 20) | signoff mutants |
| Cells | about 32,000, at most 64,000 | 48,057 logic cells after synthesis (52,965 with buffers and ties), 69,527 placed with fill excluded, 1,512 of them spare cells and their ties and 2,084 the diodes at the banks | signoff size, placement |
| Outline | 1.6:1, 53% starting utilization; release 1.2's die, core, pins and straps | core 2673.6 x 1670.8 um (1.600:1), 53.7% at the floorplan; die 2710.1 x 1693.4 um, 4.589 mm2 (goal at most 4.631 mm2); 393 drop-in facts equal to release 1.2's | `make check-floorplan`, `make check-dropin`, signoff goals |
| Spare cells | about 2% of the cell area, 80 to 100 groups | 84 groups, 21,185 um2 (2.09% of the other cells); ties, loads, keep-outs and chains pass | `make check-spares-final` |
| Setup, slow corner, 5% OCV, 0.3 ns uncertainty | slack at least 0 | +0.373 ns (functional); +24.474 ns in scan shift, with `scan_en` timed | signoff slack |
| Hold, every corner | slack at least 0; goal 0.030 ns at fast | +0.035 ns, at the fast corner | signoff slack, goals |
| Port registers within the mean clock arrival | 0.5 ns (func), 1.2 ns (shift) | 0.339 ns in func, 0.648 ns in shift, at slow | signoff clocks |
| Clock-pin slew | at most 150 ps at every corner | 141 ps at slow, 104 ps at typical (sign-off: 104 ps), 86 ps at fast | signoff clocks, `make check-clock-skew` |
| Slew, capacitance, fanout | Liberty limits | 0 pins over | signoff electrical |
| Global-route overflow, router violations | 0 | 0 and 0 | make log of the run; signoff routing |
| Static IR drop | at most 3% per rail | 0.071% (0.85 mV) on VDD | signoff ir |
| DRC (kit's main and extra decks), LVS, antenna | no marker, match | 0 markers, match, pass | signoff drc, lvs, antenna |
| Antenna rules on the GDS, with the SRAMs' own metal and gates and a diffusion counted only from the metal that joins it | no gate over the kit's ratio of 200 | 0 markers (release 2.0's layout, built again from b884f0e: 8 gates of 4 nets, up to 233.6) | `make check-antenna-gds` |
| Equivalence, RTL against layout, gate-level simulation | pass | pass, pass, 24 of 24; designs/burdekin_more.json 12 of 12 | signoff equiv, rtl, gatesim |
| Four-state reset, scan shift through every chain | no unknown control output; every chain shifts | 0 unknown cycles in 40,000; 8 chains of 745 to 746 flops shift in order, 168 spare flops on none | `make own-checks` |
| TopMetal2 | carries nothing of the block | 0 shapes | `make own-checks` |

## Using it

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with its Python module, Python 3 with pytest and NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs, is

    make check

It runs the model, views-check, drop-in, spare-cell and antenna-check tests, `signoff run signoff/burdekin.toml --only lock,design,bench`, the bench runs that do not fit in that configuration (`make bench-more`, from designs/burdekin_more.json, under the name burdekin-more), the five-lane bench, mutants and coverage, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan check, and the spare-cell check on the placed database.

The release command is

    make signoff THREADS=8

from a clean checkout. It builds the block to GDS, runs the two timing ECO rounds on the routed database (flow/eco.mk), and then the whole sign-off with `--record`, the runs of designs/burdekin_more.json with the bench and at gate level, the five-lane bench, and the project's own checks (`make own-checks`: four-state reset, floorplan and pins, scan shift through every chain of the final netlist, TopMetal2, clock skew and slew at every corner and mode, the spare-cell check, the drop-in check against release 1.2's outline, and the kit's antenna deck on the final GDS with a diffusion counted only from the metal that joins it). Sign-off's antenna check reads the router's wires and sees neither the SRAMs' own metal and gates nor the layer at which a driver joins a net, so the last check stands in for that part of the antenna rules; it takes about 12 minutes. A stage reruns only when the content of its inputs changes.

Earlier releases are built from their own commits, in a clean clone with an empty build folder and the limits file of that commit, by the same `make signoff THREADS=8`. Release 1.2 (commit 22c6cca) first rebuilds release 1.1 and then applies its ECO (eco/eco1.patch, eco/eco1.mk and signoff/burdekin_eco1.toml of that commit). Release 1.1 is commit 0e2919d and release 1.0 commit 3eb7519. Their lock differs from the present one, so the lock item of such a rebuild fails. The scripts under eco/ (free_sites.py, keep_wires.py, changed_nets.py) are outside the build and CI. They run in release 1.2's ECO stage at commit 22c6cca (eco/eco1.mk of that commit), and are kept for a later ECO.

Other targets:

- `make views` writes the hand-off views (GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF for each corner and SDC by mode) from the final database and checks them; `make compare-views` sets the Liberty models against the block's own timing (views/README.md).
- `make clock-paths` reports launch and capture latencies of the worst register-file, tap and bank paths, `make worst-paths` the worst setup and hold paths of each mode and corner, `make gate-enables` the enable slack of every clock gate and the clock arrivals below it, and `make -f flow/flow.mk engine-report` the engine cluster at placement and global route.
- `make model` rebuilds the bench cases from the reference model, and `make -f flow/flow.mk fit-wire-rc` fits the flow's wire RC to sign-off's extraction.
- `make layout-picture` and `make pin-table` rebuild the picture above and the pin table of the integration notes.

## Documents

- doc/specification.rst: the specification, with the floorplan, power grid and clocking.
- doc/interface.rst: ports, stream formats, records, resets and where requests meet.
- doc/integration.rst: pin table, supplies and feed points, clock insertion delay, reset, scan, power and the views.
- doc/release_notes.rst: what releases 1.0, 1.1 and 1.2 deliver, where each view is, and their open items.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/verification.rst: the bench runs, resets, RTL assertions and surviving mutants.
- runs/: the run table and a record of each run that decided something.

## Open items

- The workload power is 48.61 mW against the limit of 50.0 mW in release 2.1 (release 2.0: 48.62 mW, 5.1 mW above the first release run of release 2.0 and 9.3 mW above release 1.2). The input queue's 335 new flip-flops are on the free clock, like the rest of the sample input and the sum banks' capture registers (design review, rows G4 and G5).
- The hold slack at fast is +0.035 ns against the goal of 0.030 ns in release 2.1 (release 2.0: +0.034 ns). The hold step of the last ECO round placed no delay cell in either release run. In release 2.0 the flow read +0.080 ns there before the round's routing.
- CI's local time (`.ci/run` with an empty HOME and THREADS=4 on a clean clone, nothing else running) was 799 s at commit 820633d, 1,121 s at 1153c88 and 1,336 s at 20fed40, against the aim of 20 minutes. Every step took about a third longer in the last of these than at 1153c88 (the model tests 31.8 s against 22.8 s, mutants 273 s against 198 s), so the machine's speed varies between runs. With a release run or sign-off beside it, CI took 1,035 to 1,536 s at earlier commits. `.ci/run` uses 8 threads unless THREADS is set.
- Nets that touch no bank have only the router's antenna check, which keeps no margin. On release 2.0's layout it read 197.42 on `rf_write_data[36]`, where the GDS gives 201.3 against the limit of 200. Release 2.1's GDS has no such net, and the own check on the GDS fails on any.
- Five bank outputs that the ECO rounds buffered near their load limit in release 2.1 (one in the first round, four in the second) now drive a buffer input that has no diode of its own. The strict deck found no marker on them.
- The bench applies scan shift at the functional clock period, not at 40 ns.
- No run reaches the state of design review row E2.
- The Liberty models carry neither the OCV derate, which `write_timing_model` sets aside, nor the clock's driving cell. The top adds the margin of doc/integration.rst, section "Timing models against the block".
- Mutant survivors 12, 13 and 29 need tests that the bench lacks (tb/pending), and no run crosses window 255 to window 0 (doc/verification.rst, section "Gaps").
- A buffer that the flow inserts on a net inside a module carries the module's path twice in its name. `make views` keeps it once in the views' copy of the database (views/README.md).
- Not delivered or not checked: a scan DEF or test patterns, fault coverage, density in DRC, power at other corners than typical, dynamic IR drop.
