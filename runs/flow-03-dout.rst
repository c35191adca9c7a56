SRAM read flops placed at the pins
==================================

This was the first run through repair, on the 54,141-cell netlist of ``flow-02-fence``.
The plan expects about 7.0 ns of derated clock to DOUT, so each read flop must sit at its
pin. The placer had no reason to keep it there, and the worst tx_clk path was a queue
read that crossed the tx channel::

   Startpoint: u_queue_e1.u_ram.g_512x32.u_macro
   Endpoint: u_queue_e1.rd_data[4]$_DFF_P_
      6.979    6.979 ^ u_queue_e1.u_ram.g_512x32.u_macro/B_DOUT[4]
      0.223    7.202 ^ wire10908/X (sg13g2_buf_16)
      0.734    7.936 ^ u_queue_e1.rd_data[4]$_DFF_P_/D
     -0.628    7.453   library setup time
                -0.483   slack (VIOLATED)

The placement stage now puts the flop that each DOUT drives in the first rows beyond the
halo in front of its pin, four sites apart, and holds it there during global placement.
It stops if a DOUT drives anything but one flop. The check script counts the DOUT pins
without their own flop within 100 um (halo and 60 um).

=====================================  ======  =====
Slow corner, before the clock tree     Before  After
=====================================  ======  =====
tx_clk setup WNS (ns)                  -0.48   0.03
rx_clk setup WNS (ns)                  -0.04   -0.03
add-compare-select loop WNS (ns)       -0.04   -0.01
DOUT pins without their own flop         347       0
=====================================  ======  =====

The rx_clk figure moves by about 0.15 ns between runs of the same netlist, and a third run
gave -0.18 ns on a branch-metric path (``u_branch_metric.distance_q[95]`` to
``bm_pair_sum_a[37]``), whose 1.5 ns of wire runs from the unfenced branch metric unit
to the fence.

Checks that were seen to fail
-----------------------------

Each of the flow's own stops was run once on a bad input, in ``build/flow/demo``, with
the copies of the stage inputs that it needs:

- a constraint that matches nothing (``set_false_path -hold -to [get_pins u_no_such_unit.*/D]``
  after the functional SDC): ``Error: scan.tcl, 5 SDC: [WARNING STA-0363] pin 'u_no_such_unit.*/D' not found.``
- an output without a delay (``irq`` left out of the AHB-Lite outputs): ``There is 1 output
  port missing set_output_delay. There is 1 unconstrained endpoint.``
- overlapping SRAMs (``FLOORPLAN_MACRO_SPACING=-20``): ``[ERROR MPL-0041] Couldn't place
  u_interleaver.u_ilv_bank0.g_512x32.u_macro. Found overlap with other macros``
- SRAM straps that miss the array supply (``GRID_SRAM_STRAP_PITCH=210``):
  ``[WARNING PSM-0039] Unconnected instance u_queue_c.u_ram.g_256x32.u_macro/VDDARRAY!``
  and ``[ERROR PSM-0069] Check connectivity failed on VDD.``

Each stopped its stage with a non-zero exit. The check script was run on a copy of the
placed database with ``u_queue_c`` turned to R0::

   openroad -no_init -exit build/flow/demo/bad.tcl
   openroad -no_init -exit -python flow/checks/floorplan_check.py build/flow/demo/bad.odb

where ``bad.tcl`` reads ``build/flow/5_place.odb``, sets the instance matching
``*u_queue_c*`` to R0 and writes ``bad.odb``. Turning the instance about its origin also
lifts it 137 um off the core's edge and onto placed cells. The script exited with 1::

   FAIL orientation *u_queue_c*: R0 FIRM, south strip wants MX and fixed
   FAIL south strip edge: flush with the core's south edge
   FAIL keep-outs: 772 cells within 40 um of an SRAM, such as _17980_
   FAIL 3 of the checks failed
