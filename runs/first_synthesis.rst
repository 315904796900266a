First synthesis
===============

Yosys with read_slang, ABC's area script (ABC_AREA = 1), hierarchical synthesis, and ABC's buffers removed before the floorplan is sized. Counts from the flow's synth_stat.txt:

::

    52790 2.29E+06 cells
        6 1.58E+06   RM_IHPSG13_1P_1024x64_c2_bm_bist
       64 1.97E+03   sg13g2_slgcp_1
   Chip area for top module '\burdekin': 2292208.058400

Of the 52,790 cells, 4,673 are ABC's buffers, which leaves 48,117 cells and 5,570 flip-flops. The standard-cell area is 0.708 mm2, close to the plan's 0.68 mm2, but the count is 1.5 times the plan's 32,000, because the area script maps to many small AOI and OAI cells. The largest units are the register file (14,182 cells), the coefficient store (7,605) and the scheduler (6,919).

LANES moves the count most. A quick flat synthesis of the whole top (Yosys, generic cells, the banks and clock gates as black boxes) gave 41,785 cells at four lanes and 53,246 at five, so four lanes is the value nearest to 32,000 and stays. Both are below the ceiling of 64,000 cells.

The core was sized from this netlist, counting scan twins and one tie cell per tie load ahead of time: 2673.6 x 1670.8 um (1.6:1), 52.7% utilization at the floorplan, die 2710.1 x 1693.4 um.
