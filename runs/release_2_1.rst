Release 2.1: antenna diodes at the banks
========================================

Release 2.0's layout breaks the antenna rule on its GDS at bank inputs, where the SRAM's own metal and gates count and a driver protects a gate only from the metal layer that joins it. Neither the router's check nor sign-off's antenna check sees this. Release 2.1 adds a diode at every bank input and beside every cell input that a bank output drives (specification, section "Antenna diodes at the banks"), and an own check that runs the kit's antenna deck on the GDS with that rule (scripts/check_antenna_gds.py). The RTL, constraints and every other flow step are release 2.0's.

Release 2.0's layout on the strict deck
---------------------------------------

`make -f flow/flow.mk eco THREADS=8` in a clean clone of commit b884f0e, whose RTL, constraints, flow and scripts equal those of release 2.0 (e326a40), built the final database and GDS again from an empty build folder (14:27 to 15:57 UTC). scripts/check_antenna_gds.py (its report as at commit 8468ee6), with 6 threads, ran on its GDS in 12 min 10 s and failed::

    GATE in burdekin polygon: (1840.935,859.43;...): from Metal4, metal ratio up to 233.6 (Ant.b_Metal4, ...)
    GATE in burdekin polygon: (1626.415,880.465;...): from Metal3, metal ratio up to 203.8 (Ant.b_Metal3, ...)
    GATE in burdekin polygon: (1538.54,1283.975;...): from Metal3, metal ratio up to 201.3 (Ant.b_Metal3, ...)
    GATE in burdekin polygon: (1105.695,880.465;...): from Metal4, metal ratio up to 200.6 (Ant.b_Metal4, ...)
    .../eco/6_final.gds: 36 markers on 8 gates in 31 categories of the strict antenna deck
    FAIL

Each net has two gates at the same ratio, so four nets fail. Three lie inside banks, under their north pin edge: bank 3 at x = 1840.9 um, under the pin A_ADDR[1], and bank 3 at 1626.4 um and bank 2 at 1105.7 um. The fourth is the input of the register file's hold buffer `u_register_file/hold27589`, on `rf_write_data[36]`, which a register of the window refill drives and which touches no bank. `check_antennas -net` on that net in the same database reads a cumulative ratio of 197.42 on Metal3, against 201.3 on the GDS.

Release run
-----------

`make -f flow/flow.mk signoff THREADS=8` ran in a clean clone of commit 9f1cfeb with an empty build folder, inside the project's parent folder so that sign-off compares the locked limits. It started at 14:58:00 UTC, reached the routed database at 15:42, the final database at 16:21 and its GDS at 16:24, and ended at 17:19:03 with exit status 2 on the own antenna check alone (below).

The clock-tree stage placed the diodes::

    Diodes: 1716 at bank inputs, 368 beside cell inputs driven by bank outputs
    Diodes: 1716 at bank inputs, 95% within 38.1 um, largest 53.0 um at gen_bank\[1\].u_history_port.u_sram/u_macro/A_DIN[51]
    Diodes: 368 at bank loads, 95% within 7.6 um, largest 18.9 um at gen_bank\[1\].u_history_port.read_data\[46\]$_DFF_P_/D

A bank input's diode stands in the first row beyond the 20 um pin channel, so none is nearer than the channel's width. Against the rebuild of b884f0e:

.. list-table::
   :header-rows: 1

   * - Figure
     - b884f0e
     - release 2.1
   * - Clock tree, after repair, slow setup WNS / fast hold WNS
     - +0.056 / +0.048 ns
     - +0.056 / +0.048 ns
   * - Global route, slow setup WNS / fast hold WNS
     - +0.101 / +0.043 ns
     - +0.027 / +0.076 ns
   * - Global-route overflow
     - 0
     - 0
   * - Antenna diodes in the final layout (spare groups' 168 aside)
     - 341, all from the router's repair
     - 2,382: 2,084 at the banks, 298 from the router's repair
   * - Strict antenna deck on the final GDS
     - 36 markers on 8 gates, up to 233.6
     - 0 markers

The first ECO round added 281 cells, resized 57 and routed 658 nets. The second added 41 cells, resized 27 and routed 178 nets, and its hold step placed no delay cell. Five bank outputs near their load limit were buffered, A_DOUT[24] of bank 3 in the first round and A_DOUT[28] and [51] of bank 0, [12] of bank 2 and [53] of bank 3 in the second, so a buffer input without a diode of its own now stands on those nets; the strict deck found no marker on them.

The whole sign-off (`--record`) ended "SIGNOFF PASS burdekin: 29 passed; not applicable: frozen, rebuilt, levels, faults, record". Its figures, also in runs/signoff.csv:

::

    setup slack, slow, func       +0.373 ns (release 2.0: +0.402)
    setup slack, slow, shift      +24.474 ns
    hold slack, fast              +0.035 ns (goal at least 0.030; release 2.0: +0.034)
    port skew, slow               0.339 ns func (at most 0.5), 0.648 ns shift (at most 1.2)
    clock-pin slew, typical       103.8 ps (at most 150)
    power at the workload         48.61 mW (at most 50.0; release 2.0: 48.62)
    static IR drop                0.071% (0.85 mV)
    DRC, LVS, antenna             0 markers, 10 of 10, 0 nets
    gatesim                       24 of 24
    placed cells                  69,527 with fill excluded (release 2.0: 67,454), 1.0465 mm2
    coverage, mutants             99.6% / 99.0%, 90% and 100%

In the same make signoff, designs/burdekin_more.json passed bench 9 of 9 and gatesim 12 of 12, and the five-lane bench 14 of 14. The own checks passed: four-state reset, floorplan, scan shift through 8 chains, TopMetal2, clock skew and slew, spares (84 groups) and drop-in (393 facts, 0 differences).

The own antenna check then failed with "FAIL the deck wrote no report build/checks/antenna_gds/antenna.lyrdb": make passes it paths from the project's root, and KLayout took the report path from the GDS's folder. Commit 8468ee6 makes both paths absolute and adds a test with relative paths, which fails on the old script. The check had run on the same GDS from an absolute path at 16:25, before sign-off ended, in 11 min 28 s::

    /var/cache/.../eco/6_final.gds: 0 markers on 0 gates in 31 categories of the strict antenna deck
    PASS

Sign-off with the release bars
------------------------------

In the same clone, moved to commit 8468ee6 with runs/signoff.csv as the release run's `--record` wrote it, `make check-antenna-gds THREADS=8` and `signoff run signoff/burdekin.toml --release --out build/signoff/release -j 8` ran side by side on the release build after the release run had ended, and were done by 18:18 UTC::

    build/flow/results/ihp-sg13g2/burdekin/eco/6_final.gds: 0 markers on 0 gates in 31 categories of the strict antenna deck
    PASS

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS burdekin: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its notes are release 2.0's: DRC leaves the SRAMs as black boxes, skips the extra rules above 10,000 cells and does not check density; 5 of 19,758 equivalence points rest on 20,000 random cycles; equivalence, RTL and crossings take `scan_en` and the scan inputs as 0; the corners scale the nominal RC rules; the router's checker skips some LEF58_ENCLOSURE rules and holds non-default-rule nets to the LEF's spacing; power comes from zero-delay activity and IR drop is static; antenna diodes count as capacitance, not as fanout; mutant survivors 12, 13 and 29.

Not run for release 2.1: `make views`, `make compare-views`, and the clock-path, worst-path and gate-enable reports.
