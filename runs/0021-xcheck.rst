.. ----------------------------------------------------------------------------
.. 0021-xcheck.rst  Four-state reset simulation of the top RTL
.. ----------------------------------------------------------------------------

===========================
0021 Four-state reset check
===========================

The top ``csirx`` was simulated from its RTL with every register starting
at X, to show that reset alone brings every control output to a known value
and keeps it there through idle and traffic. The run was started with
``make xcheck``, which calls ``tests/xcheck/run_xcheck.py``. It needs only
the sources and took about 3 s, half of it compilation.

1. Setup
========

Icarus (``iverilog -g2012``) compiles the design's own file list from
``design.json`` with the SRAM models of ``sim/`` and the bench
``tests/xcheck/xcheck_tb.sv``. Nothing is randomized, so every register and
SRAM word starts at X. The clocks run at their functional periods (1.176,
2.333 and 5.0 ns), with the three word clocks at different phases, and
``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

The sequence is as follows. All five resets are held low for 200 ns and
released one domain at a time over the next 38 ns. After 300 ns of idle,
every register is read once. The bench then writes IRQ_ENABLE to 0x3FF,
FORMAT to 0x0000_0130 (the compressed data type 0x30, 12 bits, one block a
slice) and CTRL to 1, and polls STATUS until CONFIG_DONE is set. The trios
then carry a frame start, one compressed line of 256 zero bytes and a frame
end. After 2 us of idle, every register is read again, and CNT_LINE must
read 1.

A domain's outputs are judged once its reset pin has been low for eight
rising edges of its clock, and from then on at every falling edge to the end
of the run. A control output fails on any X or Z. A data output fails only
where the specification defines it, which is a pixel pair while its valid is
high, every stream during a core reset, and the read data at the end of a
read. Elsewhere its unknown samples are counted but do not fail.

2. Results
==========

The run passed with 2,939 ``core_clk`` samples, 685 ``pclk`` samples and
39 reads, as shown in the following table.

============================================== ======= ======= ======
Outputs                                        Kind    Unknown Failed
============================================== ======= ======= ======
``px0_valid`` to ``px3_valid``                 control 0       0
``px*_fs``, ``px*_fe``, ``px*_ls``, ``px*_le`` control 0       0
``scan_out``                                   control 0       0
``apb_pready``, ``apb_pslverr``, ``irq``       control 0       0
``px0_data`` to ``px3_data``                   data    0       0
``apb_prdata``                                 data    101     0
============================================== ======= ======= ======

``apb_prdata`` is unknown for its first 101 ``pclk`` samples, from the
reset until the first read is captured, because its register has no reset.
The interface specification defines read data only at the end of a read,
and all 39 reads returned known values. Every stream carried its frame
start, four pixel pairs and its frame end.

3. Lost resets
==============

Patched copies of single RTL files were placed under
``build/checks/xcheck-bad`` and run with ``--replace``, as shown in the
following table.

========================== ========================= ===================== ======
File                       Change                    Seen                  Result
========================== ========================= ===================== ======
``csirx_apb_regs.sv``      ``apb_pslverr`` not reset ``apb_pslverr``       FAIL
                                                     unknown from 40 ns
                                                     for 101 samples
``csirx_output_stage.sv``  ``px_data`` not reset     each ``px*_data``     FAIL
                                                     unknown from 9.4 ns
                                                     for 184 samples in
                                                     reset
``csirx_slice_control.sv`` ``state`` not reset       nothing               PASS
========================== ========================= ===================== ======

The first case printed the following lines, and the script exited with
status 1.

.. code-block:: text

   output       kind      unknown   failed  first failure
   apb_pslverr  control       101      101  40.0 ns
   apb_prdata   data          101        0  -
   XCHECK FAIL 1 outputs unknown, 0 bench errors

4. Limits
=========

RTL simulation is optimistic about X. An ``if`` on an unknown condition
takes its else branch and a ``case`` on an unknown selector takes its
default, so a state register that loses its reset can recover in RTL where
gates would not, as the third case above shows. The check therefore finds a
lost reset only where the unknown value reaches an output through data
paths. A check of the same kind on the synthesized netlist would close that
gap and has not been run.
