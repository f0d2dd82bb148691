c08b: a trial repair with the boundary hold budget
==================================================

Flat timing of c08 with p03 missed hold on the partitions' result and status
outputs (-13.4 ps at FF, -6.9 ps at SS), where the cluster's sign-off through
the partition's fast view read +2.8 ps. The cause is in the view, which holds
one clock to output for each arc, from the late analysis. For
``u_part6/res_data[47]`` at FF:

.. list-table::
   :header-rows: 1

   * - Term
     - Flat (both netlists, each copy's SPEF)
     - Through the fast view
   * - top clock to ``u_part6/clk``, early
     - 138.9 ps
     - 138.9 ps
   * - clock inside the copy, early (0.95)
     - 105.2 ps
     - in the arc
   * - clock to output of ``res_data[47]``
     - 58.0 ps (flop, inverter, port buffer)
     - 179.4 ps (188.8 ps in the view, times 0.95)
   * - wire to the merger stage
     - 0.7 ps
     - 0.1 ps
   * - arrival at the D pin
     - 302.1 ps
     - 318.4 ps
   * - capture clock at the top, late
     - 306.6 ps
     - 306.6 ps

The capture side is equal, so the 16.3 ps gap lies in the arc. The partition
alone reads 177.0 ps for this output through its early path and 187.3 ps
through its late one, because OpenSTA gives each cell pin the larger
capacitance of its Liberty range in the late analysis, and
``write_timing_model`` writes the late figure. The view's derate does not
change the written figure. Flat timing then reads the copy's own clock path
a further 4.9 ps earlier than the partition alone (163.2 against 168.1 ps).
Across the 768 result and register-read bits the gap was 13.7 to 22.2 ps at
FF and 23.7 to 41.2 ps at SS, or 6.5% to 10.2% of the arc.

The trial applied a boundary budget to the repair stage alone: the
partitions' delay arcs derated to 0.83 early, on the c08 routed database in a
folder of its own (``flow/cluster/eco.tcl`` and ``eco_route.tcl`` of commit
``2a5228b``, 8 and 10 threads), then the final stage and ``make flat-timing``
in ``func``.

.. list-table::
   :header-rows: 1

   * - Figure
     - c08
     - c08b
   * - hold buffers added by the repair
     - 937
     - 1,204
   * - router markers after the repair
     - 0
     - 0
   * - flat setup, SS
     - +43.2 ps
     - +41.4 ps
   * - flat hold, SS
     - -6.9 ps (7 endpoints)
     - +4.0 ps
   * - flat hold at the partition outputs, FF
     - -13.4 ps (44 endpoints)
     - +7.1 ps
   * - flat hold, FF, anywhere
     - -13.4 ps
     - -1.2 ps (1 endpoint)

::

   flat_timing: func SS: setup WNS 41.4 ps TNS 0.0 ps, hold WNS 4.0 ps TNS 0.0 ps, ... PASS
   flat_timing: func FF: ... hold WNS -1.2 ps TNS -1.2 ps, ... hold -1.2 ps
     (u_distributor/u_slice5/u_control_near/cfg_wdata_out[25]$_DFF_P_/QN to
      u_part5/u_sequencer/u_registers/request_data[25]$_DFFE_PP_/D); FAIL (timing)

The outputs are fixed. The one miss left is a partition input, whose hold
time in the view also carries no OCV: the view read +7.6 ps there. Over all
1,456 inputs at FF the view read up to 10.1 ps (15.7% of the hold time)
better than flat timing, so the repair now also derates the partitions' hold
checks to 1.18 early (commit ``7410a3b``), which the trial layout shows would
add delay on 40 inputs. The budget and its figures are in
``doc/specification.rst`` (Boundary hold budget). The trial was not signed
off, and its shift mode was not timed; run c09 carries both budgets.
