# Hand-off views

burdekin is handed to chip integration as a hard macro. `make views` writes its views from the final database into `build/views` and then checks them with `views/check_views.py`. Any other database can be given on the command line, for example

    make views VIEW_ODB=path/6_final.odb VIEW_GDS=path/6_final.gds VIEW_DIR=build/views_test THREADS=2

Each OpenROAD session keeps its log in `VIEW_DIR/logs`. `make check-views` repeats the check alone.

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

`write_timing_model` gives only nominal voltage and temperature, and the cells' area. The script adds an `operating_conditions` group named after the library and sets the area to the die.

Every input other than `clk` has setup and hold arcs to `clk`, and every output has a clock-to-output arc. The exceptions are the seven outputs tied to a constant (listed as `constant_output` in `signoff/burdekin.toml`), which have no arc at all.

## Abstract

`write_abstract_lef -bloat_occupied_layers` obstructs the bounding box of the block's shapes, which stops short of the die at the east and north edges (by 18.2 and 3.2 um on the current layout). The script widens every obstruction to the whole die on Metal1 to Metal5 and TopMetal1. TopMetal2 stays free for the chip. The supply pins are the TopMetal1 straps. A test top with TopMetal2 straps over the block got its TopVia2 vias from `pdngen` and routed a south and a west pin with no violation, despite the obstruction over the pins.

The abstract carries no antenna values. The top must protect the nets that cross the block's edge itself.

## Checks

`check_views.py` fails the target unless all of these hold:

- Each Liberty has its corner's library name, operating conditions and nominal values, the die as its area, a clock pin with insertion delay, and every port of the LEF with the arcs above.
- The clock-to-output of every output and the insertion delay are slow > typical > fast.
- The LEF's size, pin layers, edges and order are those of the integration notes (Pin order), the supply straps are 6 um wide at a pitch of 75.6 um, and the obstructions cover the die.
- The GDS has one top cell, `burdekin`, inside the die, with the SRAM drawn.
- The netlist has the LEF's ports and six SRAMs.
- The slow and fast SPEFs carry 1.12 and 0.88 times the typical capacitance.
- Each mode SDC creates `clk` at its period, holds `scan_en`, budgets every port but `clk`, and reads no other file.
