# burdekin

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of a power-quality recorder, built as a hard macro in IHP SG13G2 at 102.4 MHz. It splits four voltage and four current channels of 512 kS/s samples into 76 bands of 2 kHz between 0 and 152 kHz, and sends the RMS value of every band and channel once per window, together with the samples of the 0 to 2 kHz band. Two pairs of multiply-accumulate lanes run a 16-tap orthogonal filter pair seven levels deep from a 64-entry register file fed by four history SRAMs. Two more SRAMs hold the band sums.

![Layout](runs/layout.png)

**Status: not signed off.** The whole sign-off run of the final database passes every check but one: a hold delay cell drives 302.2 fF against its Liberty limit of 300 fF at the slow corner (signoff/pending, runs/closure.rst). Setup, hold, clock slew, DRC and LVS pass.

**RTL freeze:** the RTL is frozen at commit 8ce4cfd ("RTL: pair lanes' high flags as constants, scheduler issue level kept binary"). After it, a change of function is made as an ECO on the frozen database, with any RTL change as a patch under eco/ and a sign-off configuration of its own.

## Targets

Figures come from the whole sign-off run of the final database (runs/closure.rst) unless the run column names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 200 cycles per frame | 200 | bench `workload` |
| Back-pressure at one frame per 200 cycles | 0 cycles | 0 | bench `workload` |
| Sustained frames | at least 1,536 | 2,049 | bench `workload` |
| Level-7 response, upper bound seen from outside | about 56 frames | 57 frames | bench `workload` |
| Register-file read to bank write | at most 7 cycles | 6 | RTL assertion, every bench run |
| Bank read to register-file write | at most 4 cycles | 3 | RTL assertion, every bench run |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | signoff coverage |
| Mutants | 85% overall, 70% in control | 90% (27 of 30) and 100% (20 of 20) | signoff mutants |
| Cells | about 32,000, at most 64,000 | 48,090 logic cells after synthesis (53,150 with buffers and ties), 64,854 placed with fill excluded | signoff size, placement |
| Outline | 1.6:1, 53% starting utilization | core 2685.6 x 1678.3 um (1.600:1), 52.7% at the floorplan; die 2722.1 x 1701.0 um, 4.630 mm2 | `make check-floorplan` |
| Setup, slow corner, 5% OCV, 0.3 ns uncertainty | slack at least 0 | +0.031 ns (functional); +26.8 ns in scan shift | signoff slack |
| Hold, every corner | slack at least 0 | +0.079 ns, at the fast corner | signoff slack |
| Clock-pin slew at typical | at most 150 ps | 101 ps (sign-off); 102 ps at typical and 142 ps at slow by the own check | signoff clocks, `make check-clock-skew` |
| Slew, capacitance, fanout | Liberty limits | 1 pin over: hold27002/X at 302.2 fF (limit 300) | signoff electrical |
| Global-route overflow, router violations | 0 | 0 and 0 | runs/closure.rst |
| Static IR drop | at most 3% per rail | 0.095% (1.1 mV) | signoff ir |
| DRC (kit's main and extra decks), LVS | no marker, match | 0 markers (main and extra decks), LVS match | signoff drc, lvs |
| Equivalence, RTL against layout, gate-level simulation | pass | pass, pass, 20 of 20 | signoff equiv, rtl, gatesim |
| Four-state reset, scan shift through every chain | no unknown control output; every chain shifts | 0 unknown cycles in 40,000; 8 chains of 704 to 705 flops shift in order | `make own-checks` |

## Using it

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with its Python module, Python 3 with pytest and NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs, is

    make check

It runs the model tests, `signoff run signoff/burdekin.toml --only lock,design,bench`, the five-lane bench, mutants and coverage, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.

Other targets:

- `make -f flow/flow.mk signoff` builds every stage to GDS, runs the two ECO rounds (flow/eco.mk), then the whole sign-off and the project's own checks (`make own-checks`: four-state reset, floorplan and pins, scan shift through every chain of the final netlist, TopMetal2, clock skew and slew). It takes about two hours on 8 threads.
- `make views` writes the hand-off views (GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC by mode) from the final database and checks them (views/README.md).
- `make model` rebuilds the bench cases from the reference model, and `make -f flow/flow.mk fit-wire-rc` fits the flow's wire RC to sign-off's extraction.

## Documents

- doc/specification.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports, stream formats, records, resets and where requests meet.
- doc/integration.rst: pin order, supplies and feed points, clocking, latency and throughput.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/verification.rst: the bench runs, RTL assertions and surviving mutants.
- runs/: the run table and a record of each run that decided something.

## Open items

As of the commit that carries this file:

- Capacitance: one pin over its load limit at the slow corner, hold27002/X (sg13g2_dlygate4sd3_1, no larger size) at 302.2 fF against 300 fF, in signoff/pending. The ECO's sizing round routed its net again after resizing one of its loads.
- The timing margin is thin: +0.031 ns of setup at the slow corner after two ECO rounds. The lanes stand east of the register file, because the engine region is released before legalization, and the coefficient store's select trees spread over about 1,900 um of the engine band.
- The ECO takes sign-off's net and instance names (plain slashes) into the database. Tools that read the flow's own SPEF of that database then miss those nets: the Liberty sessions of `make views` report 1,002 unannotated drivers (396 of them unconnected clock loads, the others mostly register-file row clocks), so the timing models of the final database are not fully annotated. views/check_views.py does not catch this.
- The two ECO rounds of the final database were run stage by stage while the script changed (runs/closure.rst). `make -f flow/flow.mk signoff` has not been run end to end from a clean checkout with the final scripts.
- Mutant survivors with no better test: three at four lanes, unreachable there (doc/verification.rst), and two in a hand-run five-lane mutant check.
