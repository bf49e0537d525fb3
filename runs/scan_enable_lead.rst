scan_en's lead on the rebuilt layout
====================================

The integration notes gave scan_en's tree and lead figures (port table and
the paragraph after it) from the layout of run S1.3. The layout was then
rebuilt with the macro diodes (run record Antenna diodes at the macros,
and the strict antenna check) and signed off as run S1.4, whose worst
shift slack at slow fell from +2.119 to +0.970 ns on the scan_en path
itself. The tree figures were not measured again at that time. This
record measures them on S1.4's signed-off database with signoff's own
extracted wires. No stage of the flow ran, and nothing but documents
changed.

What ran
--------

The project's scan-enable report, once per test mode, in S1.4's build
folder (four threads):

.. code-block:: sh

   SCAN_EN_DB=build/tayra_cdu/6_final.odb SCAN_EN_MODE=shift \
   SCAN_EN_SPEF_SLOW=build/signoff/parasitics/slow_1p08V_125C.spef \
   SCAN_EN_SPEF_FAST=build/signoff/parasitics/fast_1p32V_m40C.spef \
   openroad -no_init -exit -threads 4 scripts/scan_enable_report.tcl

and the same with ``SCAN_EN_MODE=capture``. Lines from the shift report::

   scan_en tree at slow: 14612 pins, 1.135 to 7.271 ns after the port
   u_xform_store.u_x0.a_din[47]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)   21.753   20.976    0.776 (MET)
   u_apb.prdata_q[30]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)   19.722   17.229    2.493 (MET)
   u_caps_in.seg_y[0]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)    1.167    1.466    0.299 (MET)

and from the capture report::

   u_apb.prdata_q[30]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)   14.589   12.229    2.359 (MET)
   u_xform_store.u_x0.a_din[47]$_DFF_PN0_/SCE (sg13g2_sdfrbpq_1)   16.753   15.976    0.776 (MET)
   u_caps_in.seg_y[0]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)    1.167    1.466    0.299 (MET)

The script prints the tree's range for a falling edge. The rising edge
was read in a session set up as the script's (same database, SDC, wires
and timing update), not by a committed script: 1.160 to 8.257 ns, with
the slowest pin the same register. The full path to that register starts
with a 0.65 ns delay cell (``hold64578``, from hold repair) at the port and
runs through ``buf_1`` stages whose slews reach 1.45 ns. The fast hold
figure is the same (0.2989 ns) in a session that reads the fast wires
alone.

Figures
-------

The layout's need is the lead less the smallest slack of scan_en at slow.

=====================================  ==================  ==================  ==================
Figure                                 S1.3, as the notes  S1.4, the report    S1.4, signoff's
                                       gave it                                 timing
=====================================  ==================  ==================  ==================
Tree at slow, falling edge             1.17 to 6.31 ns     1.14 to 7.27 ns
Tree at slow, rising edge                                  1.16 to 8.26 ns
Lead left in shift                     2.12 ns             0.78 ns             0.97 ns
                                       (a_din[47])         (a_din[47])         (a_din[47])
Lead left in capture                   2.47 ns             0.78 ns             0.97 ns
                                       (prdata_q[30])      (a_din[47])         (a_din[47])
APB pclk flops, shift / capture                            2.49 / 2.36 ns      2.64 / 2.50 ns
Hold at fast                           0.27 ns             0.30 ns             0.34 ns
                                                           (seg_y[0])          (seg_y[0])
Needed of the 10 ns lead               7.9 ns              9.2 ns              9.0 ns
=====================================  ==================  ==================  ==================

Signoff's figures are read from its timing facts of S1.4 (the scan_en
slacks of each mode and corner). Signoff reads its own copies of the
Liberty files, whose cell delays differ from the kit's, and takes another
register as the reference of the input delay (``u_regs.tree_lo_q[21]``,
2.65 ns of clock insertion, against ``g_lane[0].u_lane.s1_dx[10]``,
2.70 ns, in the report's session). On the shift path to ``a_din[47]``
that makes 0.05 ns at the reference, 0.11 ns along the tree and 0.04 ns
at the capturing register. The integration notes and the README give the
report's figures, the smaller ones.

Not checked
-----------

The same session of the report shows capture mode 0.036 ns short at
rst_n's recovery check into ``g_lane[0].u_lane.s10_slow_reach[11]``, where
signoff's timing of S1.4 gives +0.077 ns at other traversal registers. It
is listed in Known weaknesses and was not looked into further here. No
layout change was tried for the 9.2 ns.
