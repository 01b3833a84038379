Abutted instances with a propagated clock
=========================================

The abutment check times two instances, the west one's stream driving the east one's,
on the Liberty models. It read the stream's hold slack at the fast corner as 0.449 ns
in ``signoff-3``. To turn that slack into the skew that the chip may allow between
neighbours' ``clk`` pins, we timed the same pair flat, from the routed netlist and the
corner's SPEF of each instance (``check-abutment-flat``). Flat timing read 0.310 ns on
the same path, ``sout_data[105]`` into the east instance's west register.

Cause
-----

The model check set the period, uncertainty and derates from the functional
constraints but left the clock ideal. The models carry the block's own tree as minimum
and maximum clock-tree arcs on ``clk``, which OpenSTA applies only to a propagated
clock. With the ideal clock the launch had no tree delay and the capture had it taken
off instead of added::

   0.00    0.00 ^ west_aoa/clk (nembus_aoa)
   0.26    0.26 v west_aoa/sout_data[105] (nembus_aoa)
   ...
   0.05    0.05   clock uncertainty
   0.46   -0.41   macro clock tree delay
   0.22   -0.19   library hold time
           0.45   slack (MET)

With the clock propagated, the clock-to-output arc of the west model gives 0.59 ns and
the east model's hold arc 0.22 ns, and the slack is 0.313 ns, within 3 ps of flat
timing. The views check was not affected, because it times the block and the model
under the same propagated clock.

Fix
---

``scripts/check_abutment.tcl`` now propagates the clock. Both abutment checks require
the stream's setup and hold slack to cover 0.25 ns of skew between the two ``clk``
pins, the figure that the integration notes allow, and a pair whose east clock comes
four delay cells late fails hold (``check-abutment-flat-negative``, -0.771 ns).

.. list-table::
   :header-rows: 1

   * - stream slack
     - models, ideal clock (``signoff-3``)
     - models, propagated clock
     - flat
   * - setup, slow
     - 5.913 ns
     - 5.612 ns
     - 5.628 ns
   * - hold, slow
     - 1.163 ns
     - 0.862 ns
     - 0.851 ns
   * - setup, fast
     - 6.752 ns
     - 6.616 ns
     - 6.621 ns
   * - hold, fast
     - 0.449 ns
     - 0.313 ns
     - 0.310 ns

Flat timing also reads the worst hold inside the pair, 0.040 ns at the fast corner on a
memory's BIST data input. The block timed alone with the same SPEF and constraints
reads the same 0.040 ns, so the abutment adds nothing inside an instance. The sign-off
command, with its own extraction, reads 0.067 ns on the block. The views' SPEF is
extracted by the layout tool's own rules and reads hold 27 ps worse, which is on the
safe side for the chip.
