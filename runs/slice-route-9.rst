slice-route-9: the slice rebuilt from its tree without far-sink buffers on SRAM clocks
=====================================================================================

The placement of runs/slice-route-8, copied to a folder of its own, and the flow from the tree on with
the far-sink step of commit ``7578f43`` (standard-cell registers only, placed at their pins'
centroid), 6 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - tree and repair
     - 1,312 s; 5 far-sink buffers (11 in runs/slice-route-8, five of them on SRAM clock pins); setup
       -39.5 ps (TNS -1,040.6 ps) at SS, hold -1.6 ps (TNS -1.6 ps) at FF, placement parasitics
   * - global route
     - 628 s, no overflow (43.3% of the routing resources used)
   * - detailed route
     - 6,977 s in all, 18 passes: 25212 5586 4695 329 70 49 19 19 6 6 6 6 6 1 1 1 1 0
   * - ECO report, extracted
     - setup -163.8 ps (TNS -12.3 ns), hold -190.3 ps (TNS -18.1 ns), 225 slew and capacitance
       violations
   * - ECO repair (design, setup, hold)
     - repair_design inserted 92 buffers, setup repair reached -16.9 ps; 1,610 instances added,
       resized or moved and 3,212 nets routed again; stopped in the detailed route, superseded by
       runs/slice-route-10

Hold after the tree went from -18.7 ps in runs/slice-route-8 to -1.6 ps with the SRAM clocks left to
their own delay chains; setup is unchanged.

Extracted, the SRAM clocks were far later than placement had shown. The worst hold path::

   199.5 ... u_fill/write_data[99]$_DFF_P_/CLK, data at wd_in[35] of g_bank[1] at 324.7 ps (FF)
   155.1  281.6 ^ clkbuf_leaf_5_core_clk/Y (BUFx8_ASAP7_75t_L)
    28.3  309.9 ^ delaybuf_18_clk/Y (BUFx8_ASAP7_75t_L)
   158.8  468.7 ^ g_bank[1].u_bank/u_ram/clk (fakeram_256x64)
          -190.3   slack (VIOLATED)

The tree builder gives the macros a tree of their own and clusters their pins by distance alone.
``delaybuf_18_clk`` stands in the east channel at (119.1, 46.2) um and drives the pins of bank 1 at
(83.5, 42.8), on the west side of two bank columns, and of bank 5 at (134.0, 42.8). No layer of the
slice crosses a bank east to west (M1 to M4 are blocked over the banks, and M5 runs north-south), so
the routed wire went round the bank rows. With placement estimates the same pin showed 237 ps at FF.
Commit ``4a54ada`` puts each macro clock pin on a BUFx4 of its own beside the pin, fed from the
register tree in the pin's own channel (``slice_sram_clocks.tcl``), and runs/slice-route-10 rebuilds
the tree with it.

The worst setup path was the compactor's ``target`` fan-out again (-163.8 ps), a BUFx3 and a BUFx2
from placement repair driving 18 and 23 loads (202.3 and 121.4 ps); the ECO's setup repair took it to
-16.9 ps before the run was stopped.
