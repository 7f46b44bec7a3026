Shift-mode Liberty views
========================

Release 1.0 delivered Liberty views of the functional mode only. Commit 667b974 has ``make
views`` write the shift mode as well, from ``flow/constraints/fhtx_shift.sdc`` with its 10 ns
shift clocks, at SS and at FF. Each is written in a session of its own with that corner alone
loaded and without the input driver, as the functional views are. The shift SDC sets its BUFx2
driver unconditionally, so ``flow/scripts/write_views.tcl`` makes ``set_driving_cell`` do
nothing while that file is read.

Trial views-shift-1 ran ``make views-only FLOW_THREADS=2`` with the build folder holding a copy
of the release run's ECO database, SPEF and GDS (release-1.0, commit f036c19). It took 6 min
57 s for the six sessions, at 2.7 GB peak.

What the first write missed
---------------------------

The first write of the shift views had arcs on ``scan_in[7]`` alone among the scan ports. The
chains on ``clk`` had none, no ``scan_out`` had any, and ``hwdata[1]`` to ``hwdata[19]`` had lost
the arcs that the functional views have. In that session every one of those paths was
unconstrained:

.. code-block:: text

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: u_compressor.u_fifo.store_q[31][12]$_DFFE_PP_
             (rising edge-triggered flip-flop)
   Path Group: unconstrained

The flop's clock pin does carry ``clk``, behind the compressor's clock gate. The kit's clock
gates (ICGx1 and the rest in every flop library) time one of their falling ``CLK`` to ``GCLK``
arcs only ``when : "(ENA) + (!ENA * SE)"``. With ``scan_en`` held at 1 by case analysis, the
registers behind the gates are left without checks in OpenROAD's timer. Sign-off reads its own
copies of the flop libraries without that condition, and a session with those copies timed
both paths (``store_q[31][12]/SI`` with 5,750.60 ps of slack, ``scan_out[0]`` with 5,719.84 ps,
at SS). So the shift sessions now read copies of the flop libraries without the condition, made
at run time in ``build/flow/objects/asap7/fhtx/eco/liberty_shift``. The six copies of the trial
are equal, byte for byte, to sign-off's copies in the release run. The functional views still
read the kit's own libraries.

Result
------

.. list-table:: Views of the trial (SS and FF)
   :header-rows: 1

   * - View
     - Size
     - Scan ports with arcs
     - Pins without an arc
   * - ``fhtx_ss.lib``, ``fhtx_ff.lib`` (functional)
     - 163,588 and 163,227 bytes
     - 0 of 16
     - 58, the 18 scan pins among them
   * - ``fhtx_shift_ss.lib``, ``fhtx_shift_ff.lib``, first write
     - 158,023 and 157,647 bytes
     - 1 of 16
     - 72
   * - ``fhtx_shift_ss.lib``, ``fhtx_shift_ff.lib``, with the copies
     - 175,510 and 175,122 bytes
     - 16 of 16
     - 42

The 42 signal pins without an arc in the final shift views are those of the functional views
apart from the scan ports. They are ``scan_en`` and ``scan_mode``, which case analysis holds, and
40 AHB pins that have no arc in the functional views either (``hmastlock``, ``hburst``,
``hprot``, ``hsize``, ``htrans[0]``, ``haddr[1:0]``, ``hwdata[31:20]``, ``hrdata[31:20]``,
``hreadyout`` and ``hresp``). The arcs of the scan ports in ``fhtx_shift_ss.lib``:

.. code-block:: text

   scan_in[0]   hold_rising  clk   256.02 (rise)  255.69 (fall)
   scan_in[0]   setup_rising clk  -215.96 (rise) -208.58 (fall)
   scan_in[7]   hold_rising  hclk   71.31 (rise)
   scan_in[7]   setup_rising hclk  -49.34 (rise)
   scan_out[0]  rising_edge  clk   573.35 to 805.43 ps rise, 1.44 to 92.16 fF
   scan_out[7]  rising_edge  hclk  302.51 to 534.29 ps rise, 1.44 to 92.16 fF

The lines are condensed from the Liberty groups. At FF the same arcs read 170.82 and -150.17 ps
on ``scan_in[0]`` and 342.25 to 447.72 ps on ``scan_out[0]``. The clock tree paths of the shift
views are those of the functional views (``clk`` 354.7 to 401.7 ps at SS and 214.3 to 259.4 ps at
FF, rising), which also shows that no driver was counted. The functional Liberty, SDC, LEF,
netlist, SPEF and GDS views of the trial are equal, byte for byte, to those of the release run.

Not checked
-----------

The shift views were not read by any other timer, and no chip-level timing used them. Their
figures were not compared with sign-off's shift timing, and why the gate's arc condition removes
the checks in OpenROAD's timer was not traced. The trial wrote from the release-1.0 database, so its views are
not a release's views. Release 1.1's run will write the views whose figures the documents
quote.
