Functional ECO of the pop scheduler, first form
===============================================

The service-order priority of the pop scheduler goes into the release 1.1 top
as a functional ECO on its routed database, so that the released RTL, scripts
and layout stay as they are. ``eco/rtl.patch`` holds the change to
``rtl/top/pop_scheduler.sv`` (``first_port`` out, the 16 ``service_ahead``
registers in), and ``make eco-layout`` runs the whole stage on it.

How the stage works
-------------------

The patched RTL is synthesized with the top's own script and settings. The
two synthesized netlists and the routed netlist are then compared by
``flow/eco_netlist.py``. Registers are matched by name. An endpoint (register
D pin, macro input or output port) is unchanged when its cone is the same, or
when it gives the same value on 4,096 random patterns over the same leaves.
Each changed endpoint gets the new netlist's cone, built from released nets
that have the same cone or the same value over the same leaves (and are no
deeper), and from copies of the new gates (``eco1_`` names). The edit script
adds the new registers as scan flops, puts them in the removed registers'
places in the chains, removes the old registers and sweeps every gate that
then drives nothing. The new cells are legalized into the space of the fill
with all other cells held, the touched nets are routed again, and setup is
repaired with only the cells on touched nets free before the flow's routed
repair.

We first accepted equal values alone. The equivalence run then stopped on the
removed ``first_port`` outputs, which still reached 527 endpoints: those
depend on the priority only when several ports contend for one bank, which
random patterns almost never set up. Equal values now count only over the same
leaves, and the equivalence run passes.

Results
-------

Against the released ``6_final`` (logic cells, fill and taps apart):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - endpoints changed
     - 635 (all in ``u_scheduler``)
   * - registers added, removed
     - 16, 2
   * - cells added, removed
     - 3,463, 1,830
   * - released cells resized
     - 1,156 (these are the 281 cells that moved)
   * - nets rerouted
     - 4,584
   * - detailed route violations
     - 0
   * - equivalence with the patched RTL (``scan_en`` at 0)
     - equivalent

Worst slack from each layout's own extraction, read per corner (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - release 1.1
     - ECO
   * - func, slow, setup
     - 27.3
     - -8.8
   * - func, slow, hold
     - 33.2
     - 32.1
   * - func, fast, setup
     - 216.3
     - 215.3
   * - func, fast, hold
     - 13.8
     - 13.9
   * - shift, fast, hold
     - 13.8
     - 13.9

Open items
----------

Setup misses by 8.8 ps at the slow corner, on the ``u_scheduler.available``
registers behind the copied grant logic. The copied cones come straight from
synthesis. Freeing every cell for the setup repair ended 23 ps short, and a
setup margin of 20 ps 41 ps short. Fourteen of the new registers are chained
after ``u_scheduler.snoop_reserve_line[0]``, so chain lengths change. The
sign-off command, the scan shift simulation and the frozen check have not
been run on the ECO layout.
