Port register report against the sign-off command
=================================================

The flow's port register report (``flow/port_skew.tcl``) measures the
registers on timed port paths, ``scan_out`` drivers among them, by their
clock arrival midway between early and late, against the mean over every
register of the clock, in each corner, with the limit that the sign-off
command's clocks check takes for ASAP7: the wider of 5% of the period and
30 ps. Before, it judged a fixed 30 ps window. The 14.9 ps that it had
been quoted at for the speed grade came from trial G1's report, before the
line output's first gate was delayed; on the released grade the old
report read 43.6 ps too.

``make port-skew-levels`` runs it on each level's final database and SPEF,
a corner a session. Figures in ps, the command's from release 1.1's
``--release`` runs (``ipf``, ``ipf_eco``, ``ipf_1100``) and from the
whole run on C5 (``ipf_compact``):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Report
     - Command
     - Register (the same in both)
   * - ``ipf``
     - SS, TT, FF
     - 20.30, 14.59, 12.94
     - 19.09, 14.07, 12.76
     - ``reg_rdata[19]``; at FF ``queue_count[3]``
   * - ``ipf_eco``
     - SS, TT, FF
     - 19.23, 15.53, 14.88
     - 17.38, 14.50, 14.24
     - ``reg_rdata[19]``; at TT and FF ``queue_count[3]``
   * - ``ipf_1100``
     - SS, TT, FF
     - 43.61, 33.01, 27.30
     - 42.08, 32.01, 26.55
     - ``first_data[492]``
   * - ``ipf_compact``
     - SS, TT, FF
     - 20.02, 18.76, 18.93
     - 20.63, 20.03, 20.13
     - ``line_data[61]``; at TT and FF ``line_data[290]``

Both count the same registers (1,915 or 1,918) and the same mean. What is
left, up to 1.9 ps either way, is the parasitics: the report reads the
flow's own extraction, and the command extracts the layout again with the
kit's via resistances. Timed with the command's SPEF, the report agreed
within 0.11 ps on the three released levels.

``make port-skew-case`` shows the report failing: the grade's layout read
with its SDC at a 600 ps clock (limit 30 ps) ends over the limit on
``first_data[492]`` (43.61 ps), and the same SDC with the clock moved to
``rst_n``, which clocks no register, stops the run without a figure.
