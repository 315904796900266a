# burdekin

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of a power-quality recorder, built as a hard macro in IHP SG13G2 at 102.4 MHz. It splits four voltage and four current channels of 512 kS/s samples into 76 bands of 2 kHz between 0 and 152 kHz, and sends the RMS value of every band and channel once per window, together with the samples of the 0 to 2 kHz band. Two pairs of multiply-accumulate lanes run a 16-tap orthogonal filter pair seven levels deep from a 64-entry register file fed by four history SRAMs. Two more SRAMs hold the band sums.

![Layout](runs/layout.png)

**Status: not signed off.** The RTL passes every bench run. The layout is routed with no router violation, but setup at the slow corner misses by 3.83 ns on the register-file read paths, and a few hold, slew and capacitance items miss too (runs/signoff.rst). Open items stand in signoff/pending.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 200 cycles per frame | 200 | bench `workload` |
| Back-pressure at one frame per 200 cycles | 0 cycles | 0 | bench `workload` |
| Sustained frames | at least 1,536 | 2,049 | bench `workload` |
| Level-7 response, upper bound seen from outside | about 56 frames | 57 frames | bench `workload` |
| Register-file read to bank write | at most 7 cycles | 6 | RTL assertion, every bench run |
| Bank read to register-file write | at most 4 cycles | 3 | RTL assertion, every bench run |
| Coverage | 90% of lines and branches | 99.5% and 98.5% | signoff coverage |
| Mutants | 85% overall, 70% in control | 90.0% and 100% | signoff mutants |
| Cells | about 32,000, at most 64,000 | 48,117 after synthesis (without ABC's buffers), 61,742 placed | runs/first_synthesis.rst, runs/placement.rst |
| Outline | 1.6:1, 53% starting utilization | 2673.6 x 1670.8 um core, 52.7% | runs/first_synthesis.rst |
| Setup, slow corner, 5% OCV, 0.3 ns uncertainty | slack at least 0 | +0.001 ns placed; -3.83 ns routed | runs/placement.rst, runs/signoff.rst |
| Hold, every corner | slack at least 0 | -0.056 ns routed (6 bank data pins) | runs/signoff.rst |
| Clock-pin slew at typical | at most 150 ps | 355 ps at one of 5,569 pins | runs/signoff.rst |
| Global-route overflow, router violations | 0 | 0 and 0 | runs/routing.rst |
| Static IR drop | at most 3% per rail | sign-off ir passes | runs/signoff.rst |
| LVS, gate-level simulation, equivalence | pass | pass | runs/signoff.rst |

## Using it

The project needs these tools, all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with its Python module, Python 3 with pytest and NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command, which CI runs, is

    make check

It runs the model tests, `signoff run signoff/burdekin.toml --only lock,design,bench`, the five-lane bench, mutants and coverage, the flow through detailed placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan check.

Other targets: `make model` rebuilds the bench cases from the reference model; `make -f flow/flow.mk signoff` builds every stage to GDS and runs the whole sign-off; `make views` writes the hand-off views (GDS, LEF, Liberty for the slow, typical and fast corners, netlist, SPEF and SDC by mode) from the final database; `make checks-placed` and `make checks-final` run the project's own checks (scan shift through every chain, four-state reset, TopMetal2, clock skew and slew).

## Documents

- doc/specification.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports, stream formats, records, resets and where requests meet.
- doc/integration.rst: pin order, supplies and feed points, clocking, latency and throughput.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/verification.rst: the bench runs, RTL assertions and surviving mutants.
- runs/: the run table and a record of each run that decided something.

## Open items

As of the commit that carries this file (the last commit on main when this was written):

- The four-state reset check fails (signoff/pending, row `xprop`): Icarus does not compile the RTL, and two registers need a reset for it to pass.
- Setup, hold, clock-pin slew, slew and capacitance on the routed layout, and the rtl check's register comparison, each listed in signoff/pending with its figure and cause. The DRC of the whole run had not finished; the decks that had finished found no marker.
- The RTL is not frozen yet: the read path of the register file is to get a pre-decoded row select.
- The hand-off view targets (`make views`) exist but the views have not been built from the final database.
