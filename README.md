# burdekin

burdekin is the eight-channel wavelet-packet supraharmonic analyzer of a power-quality recorder, built as a hard macro in IHP SG13G2 at 102.4 MHz. It splits four voltage and four current channels of 512 kS/s samples into 76 bands of 2 kHz between 0 and 152 kHz, and sends the RMS value of every band and channel once per window, together with the samples of the 0 to 2 kHz band. Two pairs of multiply-accumulate lanes run a 16-tap orthogonal filter pair seven levels deep from a 64-entry register file, fed by four history SRAMs; two more SRAMs hold the band sums.

![Placed layout](runs/placed.png)

**Status:** not signed off. The RTL passes every bench run; the layout has reached placement only. See "Targets" and "Open items".

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 200 cycles per frame | 200 | bench `workload` |
| Back-pressure at 200 cycles per frame | 0 cycles | 0 | bench `workload` |
| Sustained frames | at least 1,536 | 2,049 | bench `workload` |
| Level-7 response (upper bound, seen from outside) | about 56 frames | 57 frames | bench `workload` |
| Register-file read to bank write | at most 7 cycles | 6 (RTL assertion) | every bench run |
| Bank read to register-file write | at most 4 cycles | 3 (RTL assertion) | every bench run |
| Coverage | 90% of lines and branches | 99.5% and 98.5% | signoff coverage |
| Mutants | 85% overall, 70% control | 86.7% and 100% | signoff mutants |
| Cells | about 32,000, ceiling 64,000 | see runs/ | first synthesis |
| Clock | 9.765625 ns, slow corner, 5% OCV | see runs/ | placement |

## Using it

The tools the project needs are all installed on the build machine: `signoff` (the sign-off command), Yosys with read_slang, Verilator, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, Python 3 with pytest and NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is

    make check

which runs the model tests, `signoff run signoff/burdekin.toml --only lock,design,bench`, coverage and mutants, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan check. `make model` rebuilds the bench cases from the reference model. `build/` is a scratch folder; make it a link to a cache folder if you like.

## Documents

- doc/specification.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports, stream formats, records, resets and where requests meet.
- doc/integration.rst: pin order, clocking, latency and throughput for the chip.
- doc/design_review.rst: the review of the plan and what covers each finding.
- doc/verification.rst: the bench runs and RTL assertions.
- runs/: the run table and a record of each run that decided something.

## Open items

Kept in signoff/pending with their figures.
