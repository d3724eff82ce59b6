Stand-alone hand-off SDC against sign-off
=========================================

Read back in rel11, the stand-alone SDC of release 1.0 gave +38.6 ps of setup
and +11.1 ps of hold in func and +1.5 ps of hold in shift, where sign-off gave
+50.8 and +8.9 ps. This record traces each difference on the rel11 layout and
shows the per-corner files that replaced it.

Setup in func
-------------

The worst path of both readings is internal, from
``u_line_out.u_fcs_regen.fcs_q[17]``, so the port delays play no part in it.
Two causes add up to the 12.2 ps:

* The hand-off carried the router's extraction, which has no via resistance.
  Read with the same SDC in sign-off's timer, it gave +41.8 ps against +50.79
  ps with sign-off's SPEF, a difference of 9.0 ps. With the router's
  extraction the launch clock arrives at 226.6 ps instead of 238.3 ps, the
  capture clock at 1194.8 ps instead of 1205.0 ps, and the data path is
  9.5 ps longer.
* The read-back ran in the router's timer, which read +47.71 ps on sign-off's
  own SPEF, 1.4 to 3.1 ps apart from sign-off on the same inputs. Setting its
  timing aim to sign-off's reading changed nothing.

Hold in func and shift
----------------------

The read-back timed hold at SS, while sign-off's hold figure is at FF. Each
input's ``-min`` delay also came from the FF mean arrival in one file for both
corners. The shift +1.5 ps is ``rx_data3[22]`` into
``g_lane[3].u_lane_rx.rx_data_q[22]/D``: the file used 73.8 ps (the FF mean)
where sign-off uses 131.3 ps (the early arrival at the reference register at
SS). Sign-off gives that endpoint +54.3 ps at SS and +14.3 ps at FF. Read at
FF, the old func file failed hold by 20.0 ps.

Two more causes came out on the way. The timer takes the reference
register's late arrival for every ``-max`` delay and its early arrival for
every ``-min`` delay, outputs included, and a first version that swapped them
for the outputs left all 857 outputs 38.7 ps tight at SS. In shift, the kit's
ICG cells pass their clock only under a condition on ENA and SE, so with the
kit's Liberty every register behind a clock gate is untimed while scan_en is
held at 1. Sign-off reads copies of the SEQ Liberty without that condition,
and the hand-off now writes the same copies.

The fix
-------

``make handoff`` now writes one SDC file per mode and corner (func and shift
at SS, TT and FF). A session per file reads the project's constraints with
sign-off's helper, records each clock's reference register with its early and
late arrival, and resolves every port delay against them. The hand-off
carries sign-off's SPEF when sign-off's report names the DEF of the layout.
Each file is read back in its own session against the netlist and its
corner's SPEF and Liberty, and the build fails on a warning or on a worst
slack more than 1 ps from sign-off's. The arrival measurement and the SDC
read-back run in OpenROAD, since the router's timer was 1.4 to 3.1 ps off
sign-off on the same inputs (``tools/README.rst``).

Results on the rel11 layout, from the hand-off build with the scripts of
commit 8acf50d:

.. list-table::
   :header-rows: 1

   * - File
     - Setup (ps)
     - Sign-off setup
     - Hold (ps)
     - Sign-off hold
   * - func SS
     - 50.786
     - 50.786
     - 31.631
     - 31.631
   * - func TT
     - 222.339
     - 222.339
     - 15.814
     - 15.813
   * - func FF
     - 277.234
     - 277.234
     - 8.854
     - 8.854
   * - shift SS
     - 495.917
     - 495.917
     - 31.631
     - 31.631
   * - shift TT
     - 602.344
     - 602.344
     - 15.814
     - 15.813
   * - shift FF
     - 657.430
     - 657.430
     - 8.854
     - 8.854

For the func SS and FF files every one of the 93,835 setup and hold
endpoints was also compared with sign-off's report, and none differed by more
than 0.001 ps. The comparison was seen to fail once: the first build read the
shift files with the kit's own Liberty and stopped with exit 2 on all three
(517.3, 618.8 and 670.8 ps of setup against 495.9, 602.3 and 657.4 ps).

On the layout of release 1.1, the whole hand-off build with full6's sign-off
outputs (``make handoff THREADS=8 HANDOFF_RUN=full6`` at commit d5c5713) read
every file equal to sign-off to the 0.1 ps that it prints:

.. code-block:: text

   View           Setup  Sign-off      Hold  Sign-off   (ps)
   func_SS         50.8      50.8      38.4      38.4
   func_TT        224.0     224.0      19.8      19.8
   func_FF        277.5     277.5      12.2      12.2
   shift_SS       495.8     495.8      38.4      38.4
   shift_TT       602.2     602.2      19.8      19.8
   shift_FF       657.4     657.4      12.2      12.2
   handoff timing: PASS, 6 views within 1.0 ps of sign-off

Not checked
-----------

The TT and shift files were compared through their worst slack only, not
endpoint by endpoint. Without a sign-off run on the same layout, ``make
handoff`` carries the router's extraction and compares nothing, which its log
and tables say. The final run of the output-delay fix on rel11 regenerated
the six files and their read-back by hand rather than in a whole build; the
full6 build above ran the whole target.
