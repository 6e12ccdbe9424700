Power breakdown of release 1.1
==============================

This record splits the sign-off power of release 1.1 before any recovery work,
to decide where release 1.2's recovery goes. It was made by
``scripts/power_breakdown.py`` (with ``scripts/clock_nets.tcl``) from the
folder of the full sign-off run of ``pec_engine`` in the clean ``make signoff``
of commit ``d70b886`` (run record "Release 1.1"): that run's power check
(``report.json``), its ``power/instances.tsv``, its workload activity
(``activity/activity.tcl``, the run ``test=workload`` at 1 ns, whole run, no
window), its final layout and typical parasitics, and the macro views it read.
The tables below are that script's output, with its captions made headings;
the narrow revision has the same netlist and the same figure (113.7 mW) and was not split.

The figure to beat is ``power_mw`` 113.66 mW. The instances add up to
84.66 mW (internal, switching and leakage); the sign-off configuration adds
29.0 mW of fixed macro power on top, which no design change moves. The goal of
release 1.2, at most 105.2 mW, asks for 8.47 mW (10% of the 84.7 mW).

Findings
--------

- **The macro views take 60.95 mW, 72% of the 84.66 mW.** 59.18 mW of it is
  clock-pin energy: the macro views charge 1.345 pJ at each edge of each clock
  pin (``clk`` of the 2048x39 memory, ``rclk`` and ``wclk`` of the register
  files), whatever the enables say, and all 22 macro clock pins see every
  clock edge of the workload, while their enables are high only 10.7% to 92.4%
  of the time. Each macro's pins take 5.38 mW (register file) or 2.70 mW
  (2048x39). No step of the layout flow gates a clock, so the flow cannot
  remove this share; the RTL clocks each macro from an ungated unit clock.
- **The clock tree takes 5.63 mW** (group clock): 530 SLVT buffers (275 BUFx4,
  196 BUFx8, 39 BUFx12, 13 BUFx12f in front of the macro clock pins, 7 BUFx24)
  and 6 unit clock gates. Of that, the buffers' internal power and leakage is
  1.96 mW, the clock wire 0.94 mW, the flops' clock-pin load 2.27 mW, the
  macro clock-pin load 0.27 mW, the tree's own inputs 0.20 mW. All of it
  together is less than the 8.47 mW asked for.
- **The flops take 13.38 mW** (group sequential), 12.62 mW of it internal
  (clock and data together) in 10,030 flops; the unit clock gates pass the
  clock in 91.7% to 92.7% of cycles for the raster, row, column and updater
  units, 53.6% for the intake and 18.6% for the output unit, so they leave
  little to take there on this workload.
- **Combinational logic takes 4.69 mW**, leakage 1.81 mW in all.

Where the recovery goes
-----------------------

The macro clock pins first: they are the largest share by a factor of ten, and
the only one that alone holds the 8.47 mW. Clocking each macro clock pin
through a clock gate of its own, opened by that port's enable, removes the
pulses of the cycles that do not access it. With the enables' time high on
this run, that removes an estimated 34 mW of the 59.18 mW: 2.4 mW for each
column-filter line (mostly its write port, high 18.8%), 3.7 mW for each
exposure-window lane and each row-buffer lane, and 1.8 mW for each shot-store
macro (enable high 32.1%). This is an RTL change behind the existing clock-gate
wrapper, inside the three macro wrappers, and needs the design review, the
release bars with the held bench and the equivalence proof. The enable paths
into the macros had 254 ps or more of setup slack at SS in the release 1.1
sign-off timing, so the earlier clock at the new gates has room.

The clock tree (buffer sizes, levels, the 13 large buffers in front of the
macro pins) and sizing recovery on paths with slack come after, only if the
macro gating leaves the goal unmet or the tree changes once the macro pins
move behind gates.

Power by kind and group
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - figure
     - mW
     - share of the total
   * - total (``power_mw``)
     - 113.66
     - 100%
   * - internal
     - 75.48
     - 66.4%
   * - switching
     - 7.37
     - 6.5%
   * - leakage
     - 1.81
     - 1.6%
   * - fixed macro power of the sign-off configuration
     - 29.00
     - 25.5%
   * - group clock (tree buffers and clock gates)
     - 5.64
     - 5.0%
   * - group sequential (flops)
     - 13.38
     - 11.8%
   * - group combinational
     - 4.69
     - 4.1%
   * - group macro, from the macro views
     - 60.95
     - 53.6%
   * - group macro, fixed
     - 29.00
     - 25.5%

Power by unit
-------------

An instance without a unit in its name, such as a synthesized gate or a
repair or hold buffer, takes the unit of the nearest named instance through
signal nets of up to 32 pins.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 12

   * - unit
     - instances
     - logic mW
     - macros mW (views)
     - total mW
   * - u_column_filter
     - 13108
     - 4.05
     - 27.58
     - 31.63
   * - u_row_buffer
     - 10547
     - 3.05
     - 11.04
     - 14.09
   * - u_store
     - 3061
     - 1.34
     - 11.31
     - 12.65
   * - u_exposure_window
     - 966
     - 0.24
     - 11.03
     - 11.27
   * - clock tree buffers
     - 530
     - 5.63
     - 
     - 5.63
   * - u_updater
     - 9036
     - 3.72
     - 
     - 3.72
   * - u_row_filter
     - 8854
     - 2.96
     - 
     - 2.96
   * - u_rasterizer
     - 4821
     - 1.30
     - 
     - 1.30
   * - u_sequencer
     - 1935
     - 0.63
     - 
     - 0.63
   * - u_reg_file
     - 2028
     - 0.48
     - 
     - 0.48
   * - u_intake
     - 989
     - 0.19
     - 
     - 0.19
   * - u_dose_output
     - 204
     - 0.04
     - 
     - 0.04
   * - unattributed
     - 26
     - 0.03
     - 
     - 0.03
   * - port buffers
     - 689
     - 0.02
     - 
     - 0.02
   * - unit clock gates
     - 39
     - 0.01
     - 
     - 0.01
   * - u_reg_port
     - 151
     - 0.01
     - 
     - 0.01
   * - reset synchronizers
     - 28
     - 0.00
     - 
     - 0.00
   * - scan enable tree
     - 447
     - 0.00
     - 
     - 0.00
   * - fixed macro power
     - 
     - 
     - 29.00
     - 29.00

Clock tree and clock pins
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 42

   * - part
     - count
     - mW
     - how it is found
   * - tree buffers and inverters, internal and leakage
     - 530
     - 1.96
     - instances that drive a clock net
   * - clock gates, internal and leakage
     - 6
     - 0.01
     - ICG instances that drive a clock net
   * - clock wire
     - 538
     - 0.94
     - drivers' switching power, wire share of each net's capacitance
   * - flop clock pins, load
     - 
     - 2.27
     - drivers' switching power, share of the flops' pin capacitance
   * - macro clock pins, load
     - 
     - 0.27
     - drivers' switching power, share of the macros' pin capacitance
   * - gate and buffer inputs in the tree, load
     - 
     - 0.20
     - drivers' switching power, the rest
   * - macro clock pins, energy in the macro
     - 22
     - 59.18
     - clock-pin energy of the macro views times the pin's toggle rate
   * - flops, internal (clock and data together)
     - 10030
     - 12.62
     - internal power of every flop

Unit clock gates on the workload run
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - gate
     - clock pulses passed
     - enable high
   * - u_column_gate
     - 92.4%
     - 92.4%
   * - u_intake_gate
     - 53.6%
     - 53.6%
   * - u_output_gate
     - 18.6%
     - 18.6%
   * - u_raster_gate
     - 91.7%
     - 91.7%
   * - u_row_gate
     - 92.5%
     - 92.5%
   * - u_updater_gate
     - 92.7%
     - 92.7%

Macros on the workload run
--------------------------

Clock pulses at each clock pin, against the edges of the 1 GHz clock, and the
time each enable is high.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 20 10

   * - macro
     - cell
     - clock pulses
     - enables high
     - internal mW
   * - u_column_filter.g_line[0].u_line.u_macro
     - fakeregfile_128x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 92.4%, wen_in 18.8%
     - 5.38
   * - u_column_filter.g_line[1].u_line.u_macro
     - fakeregfile_128x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 92.4%, wen_in 18.8%
     - 5.38
   * - u_column_filter.g_line[2].u_line.u_macro
     - fakeregfile_128x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 92.4%, wen_in 18.8%
     - 5.38
   * - u_column_filter.g_line[3].u_line.u_macro
     - fakeregfile_128x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 92.4%, wen_in 18.8%
     - 5.38
   * - u_column_filter.g_line[4].u_line.u_macro
     - fakeregfile_128x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 92.4%, wen_in 17.4%
     - 5.38
   * - u_exposure_window.g_lane[0].u_sram.u_macro
     - fakeregfile_128x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 52.8%, wen_in 10.7%
     - 5.38
   * - u_exposure_window.g_lane[1].u_sram.u_macro
     - fakeregfile_128x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 53.2%, wen_in 10.7%
     - 5.38
   * - u_row_buffer.g_lane[0].u_macro.u_macro
     - fakeregfile_64x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 29.2%, wen_in 31.3%
     - 5.39
   * - u_row_buffer.g_lane[1].u_macro.u_macro
     - fakeregfile_64x64
     - rclk 100.0%, wclk 100.0%
     - ren_in 29.4%, wen_in 31.4%
     - 5.39
   * - u_store.g_macro[0].u_sram.u_macro
     - fakeram7_2048x39
     - clk 100.0%
     - ce_in 32.1%, we_in 10.7%
     - 2.70
   * - u_store.g_macro[1].u_sram.u_macro
     - fakeram7_2048x39
     - clk 100.0%
     - ce_in 32.1%, we_in 10.7%
     - 2.70
   * - u_store.g_macro[2].u_sram.u_macro
     - fakeram7_2048x39
     - clk 100.0%
     - ce_in 32.1%, we_in 10.7%
     - 2.70
   * - u_store.g_macro[3].u_sram.u_macro
     - fakeram7_2048x39
     - clk 100.0%
     - ce_in 32.1%, we_in 10.7%
     - 2.70


