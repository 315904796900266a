# Hand-off views

burdekin is handed to chip integration as a hard macro. `make views` writes its views from the final database into `build/views` and then checks them with `views/check_views.py`. Any other database can be given on the command line, for example

    make views VIEW_FINAL_ODB=path/6_final.odb VIEW_GDS=path/6_final.gds VIEW_DIR=build/views_test THREADS=2

Each OpenROAD session keeps its log in `VIEW_DIR/logs`. `make check-views` repeats the check alone.

Every view is written from `VIEW_DIR/burdekin.odb`, a copy of the final database that `names.tcl` writes first. A buffer that the flow inserts on a net inside a module carries that module's path twice in its name (`u_job_scheduler/u_job_scheduler/delaynet_37_clk_near24612` in the release 1.1 database), and `write_spef` writes such a name as a path that `read_spef` does not find. The copy keeps the path once, so the Liberty sessions annotate every driver. Nothing else in the copy changes.

## Views

| File | Written by | Content |
|---|---|---|
| `burdekin.gds` | copy | the final GDS, with the SRAMs merged in |
| `burdekin.lef` | `write_abstract.tcl` | abstract: die outline, pins, supply straps, obstructions |
| `burdekin.v` | `write_abstract.tcl` | final netlist without fill cells |
| `burdekin_slow.spef`, `_typ`, `_fast` | `extract.tcl` | parasitics of the routed layout, one set a corner |
| `burdekin_slow_1p08V_125C.lib` | `write_liberty.tcl` | timing model at 1.08 V and 125 C |
| `burdekin_typ_1p20V_25C.lib` | `write_liberty.tcl` | timing model at 1.20 V and 25 C |
| `burdekin_fast_1p32V_m40C.lib` | `write_liberty.tcl` | timing model at 1.32 V and -40 C |
| `burdekin_func.sdc`, `burdekin_shift.sdc` | `write_sdc.tcl` | the mode constraints with resolved port budgets |

## Parasitics

The typical SPEF is the kit's own extraction (`IHP_rcx_patterns.rules`, which are nominal only). The slow and fast sets scale its capacitance by 1.12 and 0.88, which are the max and min RC corners that sign-off times with, and keep its resistance. Each timing model is written from the SPEF of its own corner.

## Timing models

Every corner is written in an OpenROAD session of its own, with only that corner's standard-cell and SRAM libraries loaded. With several corners in one session, the fast model takes the slow clock-to-output. The SRAM's fast library is characterised at -55 C, the only fast corner the kit ships for it.

The constraints are `constraints/burdekin_views.sdc`, which sets no driving cell, so no driver delay on the clock port is counted into the arcs. Its case analysis on `scan_en` is lifted before the model is written, so `scan_en` gets its setup and hold arcs like every other input. The top holds `scan_en` by its own case analysis in each mode. Clock uncertainty does not enter the arcs.

The models carry no on-chip variation derate. `write_timing_model` sets every `set_timing_derate` aside while it writes the model and restores it afterwards (`MakeTimingModel::saveSdc` in OpenSTA), so a derate in the views SDC would change nothing. The views SDC therefore sets none, and the top adds the margin given in the integration notes (section "Timing models against the block").

`write_timing_model` gives only nominal voltage and temperature, and the cells' area. The script adds an `operating_conditions` group named after the library and sets the area to the die.

Every input other than `clk` has setup and hold arcs to `clk`, and every output has a clock-to-output arc. The exceptions are the seven outputs tied to a constant (listed as `constant_output` in `signoff/burdekin.toml`), which have no arc at all.

## Abstract

`write_abstract_lef -bloat_occupied_layers` obstructs the bounding box of the block's shapes, which stops short of the die at the east and north edges (by 18.2 and 3.2 um on the current layout). The script widens every obstruction to the whole die on Metal1 to Metal5 and TopMetal1. TopMetal2 stays free for the chip. The supply pins are the TopMetal1 straps. A test top with TopMetal2 straps over the block got its TopVia2 vias from `pdngen` and routed a south and a west pin with no violation, despite the obstruction over the pins.

The abstract carries no antenna values. The top must protect the nets that cross the block's edge itself.

## Checks

`check_views.py` fails the target unless all of these hold:

- Every file of the table above is there, with the logs of the abstract and Liberty sessions. A missing one stops the check at once.
- In each Liberty session, every driver with a load has its parasitics, and no driver is partially annotated (`report_parasitic_annotation`). The tree's dummy loads and the banks' unused outputs drive no load and are left out of the count. The log has no SPEF name that was not found (STA-1648, STA-1650). A log without the report fails.
- Each Liberty has its corner's library name, operating conditions and nominal values, the die as its area, a clock pin with insertion delay, and every port of the LEF with the arcs above.
- The LEF, the netlist and every Liberty agree on each port's name, direction and bus width. Every Liberty bus has as many pins as its type has bits.
- The LEF's SIZE is the die of the database, as the abstract session prints it.
- The clock-to-output of every output and the insertion delay are slow > typical > fast.
- The LEF's size, pin layers, edges and order are those of the integration notes (Pin order), the supply straps are 6 um wide at a pitch of 75.6 um, and the obstructions cover the die.
- The GDS has one top cell, `burdekin`, inside the die, with the SRAM drawn.
- The netlist has six SRAMs.
- The slow and fast SPEFs carry 1.12 and 0.88 times the typical capacitance.
- Each mode SDC creates `clk` at its period, holds `scan_en`, budgets every port but `clk`, and reads no other file.

The arc rule has no exception for scan ports. `scan_en` gets its arcs because the case analysis is lifted, and `scan_in` and `scan_out` are timed against `clk` like the stream ports. Their arcs are the block's own delays, which do not depend on the 40 ns shift period. Only `clk` and the seven constant outputs are left out.

The check's own test is `tests/test_check_views.py`. It writes a small, consistent set of views into a temporary folder, shows that they pass, and then breaks one thing at a time and expects the matching failure. It needs pytest and the KLayout module, not OpenROAD, and takes a few seconds:

    python3 -m pytest -q tests/test_check_views.py

| Bad input | Expected failure |
|---|---|
| typical Liberty log with 606 drivers with loads and 64 partially annotated drivers without parasitics | unannotated drivers |
| fast Liberty log without the annotation report | no report of parasitic annotation |
| netlist with `s_axis_tdata` declared `[62:0]` | pin `s_axis_tdata` differs between the views |
| LEF with `rst_n` as an output | pin `rst_n` differs between the views |
| fast Liberty without `scan_in[7]` | bus `scan_in` declared with 8 bits, pin `scan_in` differs |
| LEF SIZE 1697.8 um high | LEF SIZE is not the database's die |
| slow Liberty with no arc on `rst_n` | `rst_n` has no setup and hold arcs from `clk` |
| no typical SPEF | the check stops before parsing |

The views of the release database pass the check with no failure. That database is `build/flow/results/ihp-sg13g2/burdekin/eco/6_final.odb` of the release run at commit 7c8065b (run record "Third pass and release run", section "Release run"), and its views were written by `make views` at commit e2dc3be, which changes only the views' scripts. Each of the three Liberty sessions reports 396 drivers without parasitics and none partly annotated, and none of the 396 drives a load (they are the tree's dummy loads and the banks' unused outputs).

## Model against block timing

`make compare-views` sets each Liberty model against OpenROAD's timing of the routed database at the same corner. Every corner gets three sessions of `compare_liberty.tcl`, with the corner's libraries and SPEF alone loaded:

| Session | Constraints |
|---|---|
| `func` | the func SDC, as sign-off reads it |
| `views` | the views SDC the models were written from, with zero port budgets |
| `ocv` | the `views` constraints plus the `set_timing_derate` lines of the func SDC |

The `ocv` session differs from `views` by the derate alone, and from `func` by the driving cells and port budgets. It reads the derates from the func SDC itself and stops if it finds none. After its reports it also writes a model with the derates in place (`VIEW_DIR/compare/CORNER_ocv.lib`), which `compare_liberty.py` sets against the hand-off model arc by arc.

Each session writes the worst path from or to each stream port as JSON (`VIEW_DIR/compare/CORNER_SDC.json`), and `compare_liberty.py` turns these into a table for every port in `VIEW_DIR/compare/CORNER_SDC.tsv` and the summary in `VIEW_DIR/compare/summary.txt`. For every corner, session and arc type, the summary gives the port where the model is most optimistic and the range of model minus STA over all ports.

The quantities are taken at the pins and without clock uncertainty:

- Setup at an input is the data delay from the pin to the register, plus the register's setup time, minus the capture clock latency from `clk`. Hold is the latency plus the hold time, minus the delay. Rising and falling data are taken separately, for `s_axis_tdata`, `s_axis_tuser`, `s_axis_tlast`, `s_axis_tvalid`, `m_axis_tready` and `rst_n`.
- Clock-to-output is the latest and earliest arrival at `m_axis_*` and `s_axis_tready` after the edge at `clk`. The model's table is read at the func SDC's 10 fF plus the model's own pin capacitance, which holds the port net and which the top also adds to its load. The model has one table for both, so its earliest arrival is its latest.
- With the func SDC the input delay counts from the port's external arrival, so it holds the delay of the SDC's `sg13g2_buf_4` driving cell into the port net.

The model is optimistic where its setup, hold or latest clock-to-output is below the block's figure, or its clock-to-output is above the block's earliest arrival. The optimism column of the tables has that sign.

The constant outputs have neither an arc nor a path. The script fails if a port has one without the other, if a path report does not give back the SDC's uncertainty, or if the model written with the derates has other arcs than the hand-off model.

The integration notes (section "Timing models against the block") name the run on the release database and give its figures against `ocv` and `func`, with the margin the top must add. In that run the models reproduce the block's setup and hold within 1 ps with the `views` constraints. Their clock-to-output is up to 49 ps late at the slow corner, because the port net is a lumped load on the output buffer in the model and a distributed one in the block. The model written with the derates in place is identical to the hand-off model at every corner.
