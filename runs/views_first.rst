Hand-off views and the two measured results
===========================================

These runs wrote the hand-off views from the routed block of ``route_congestion``
(``make views``) and measured the two results that the requirements name: the Liberty
models against the routed block at every port, and two abutted instances timed on the
models. The block's east pins were also checked against its west pins in the LEF.

The views are written in ``build/views`` from the final database. The abstract, the
netlist and one nominal extraction come from one session. Each corner's SPEF is that
extraction with its capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, as sign-off scales the kit's single model. Each Liberty model is written in a
session with only its own corner's libraries and SPEF, from the functional SDC without
its ``set_driving_cell`` line. The three SDCs are copied as they are.

The abstract and the keep-out
-----------------------------

The first abstract covered the keep-out with obstructions on Metal1 to Metal4, because
the layout holds routing blockages there. The integration notes leave that corner open
to the chip on those layers, so the blockages are now removed in the session before
the abstract is written. In the LEF the keep-out then has no obstruction on Metal1 to
Metal5, and TopMetal1 carries the supply straps as pins. The stream-pin check on the
LEF found all 131 east pins at their west partners' offsets, layers and widths.

Models against the routed block
-------------------------------

``make check-views`` times each corner twice under the same bare conditions, once on
the routed netlist with that corner's SPEF and once on the model inside a shell with
the block's ports. Every input arrives at the clock edge and every output is required
at it, with no uncertainty and no input driver, and the setup and hold constraints of
the inputs and the clock-to-output delays of the outputs are read from the slacks.

The first comparison timed the model without derates and found every output 82 to
141 ps off, while every input agreed within 1 ps. The writer puts the 5% derates into
the models' setup and hold arcs but leaves their clock-to-output arcs plain, for the
user's own derates to act on. Both sides now take the derates of the functional
constraints, as a chip's timing does. With that, the two agree closely:

.. list-table::
   :header-rows: 1

   * - corner
     - timed figures
     - worst difference
     - where
   * - slow
     - 1,885 on 474 ports
     - 2.4 ps
     - ``sout_data[121]``, latest fall
   * - fast
     - 1,885 on 474 ports
     - 1.0 ps
     - ``mbist_rdata[12]``, latest fall

``scan_en`` and ``test_mode`` are held at 0 by the functional constraints and have no
arcs on either side. ``rst_n`` has a setup arc only, because the constraints take it
out of hold checks.

Two abutted instances
---------------------

``make check-abutment`` times ``tests/cases/abutted_pair.v``, in which ``west_aoa``
drives ``east_aoa`` through the stream, on the model of each corner with the
functional clock, uncertainty and derates. Both ``clk`` pins take one source with the
same arrival, as the integration notes assume of the chip's tree. All 131 stream paths
are timed::

  PASS abutment: 131 stream paths at the slow corner, setup slack 5.781 ns, hold slack 1.294 ns
  PASS abutment: 131 stream paths at the fast corner, setup slack 6.714 ns, hold slack 0.493 ns

The hold slack at the fast corner is the margin that clock skew between neighbours
can take, on top of the 50 ps of hold uncertainty already counted.

Bad inputs
----------

Each check was seen to fail on a bad view made from the good one by
``tests/cases/late_model_arcs.tcl``:

.. list-table::
   :header-rows: 1

   * - target
     - bad view
     - result
   * - ``check-views-negative``
     - slow model with the clock-to-output of ``sout_valid`` 80 ps late
     - FAIL, 85 ps off at the slow corner (the derate adds about 5 ps)
   * - ``check-abutment-negative``
     - slow model with every stream output 6.5 ns late
     - FAIL, setup slack -1.044 ns on ``east_aoa/sin_data[74]``

Not checked here
----------------

The models describe the functional mode only, and no model was written for the typical
corner. The handed-off SDCs source the sign-off command's port-budget helper, which the
chip's own tools must also have. The sign-off command judged none of the views, since
a flat block has no level above it in this project.
