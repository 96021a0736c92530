Detector skid behind a gate of its own
======================================

The one attempt that release 1.2 allowed at ``det_ready`` into the detector skid, the one
left untried in runs/17: the skid and detector port registers behind a clock gate of their
own, a ``cg_icg`` with ``scan_en`` as test enable and the enable
``!rst_n || arrive_valid || skid_count != 0 || det_valid``, which does not depend on
``det_ready``. In every state where the enable is low none of those registers would change
(push needs ``arrive_valid``, pop a non-empty skid, the port registers ``det_valid`` or a new
beat), so it is exact; a unit-bench mutation that drops ``det_valid`` or ``arrive_valid``
from it fails. Made on release 1.1 (7bd7faf) without spare cells, in a build of its own:
bench 12 of 12, synthesis 96,722 cells, flow 13 minutes, then ``signoff run --only slack``.

The gate did what it was for. The skid and port registers moved onto the clock mean: 2.0 ps
before it at SS and 4.2 ps before it at FF, against 22 ps before and 24 ps after in release
1.1. Hold from ``det_ready`` rose to at least +14.6 ps. Setup fell, though::

    setup func SS  +1.98 ps  det_ready to u_core/u_out_stream/skid_count[0]
    hold  func FF  +9.36 ps  u_scheduler/perf_tones[22] to perf_tones[26]/SI

``skid_count[0]`` kept a hold buffer of the routing stage (26.7 ps at SS) on a path through
the counter's adder whose long and short branches differ by 16.6 ps. The clock check also
failed: seven always-on port registers stood 32.0 to 37.1 ps after the mean of clk at SS.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (runs/18)
     - own skid gate
     - spare-cell base (runs/20)
   * - setup at SS
     - +12.3 ps
     - +2.0 ps
     - +21.2 ps
   * - hold at FF
     - +3.6 ps
     - +9.4 ps
     - +5.4 ps
   * - clock check
     - pass
     - fail, 7 port registers outside 30 ps
     - pass

The change was not taken: it is worse on setup and fails the clock check, while the
spare-cell base alone, whose placement differs, meets the paths by +21.2 ps. Not run on the
attempt: equivalence, the netlist simulations and the rest of sign-off.
