Four-state reset check
======================

``make xcheck`` simulates the top RTL in four states with every register and
input unknown. Both resets fall together and are released after their minimum
lengths (``core_rst_n`` 128 core and 8 APB cycles, ``apb_rst_n`` 8 APB and 16
core cycles). The links then stay idle for 300 cycles, and markers follow for
1,300 cycles from crossing 0 of an even slice, beside five register accesses.
Data inputs stay unknown whenever their valid or select is low. ``out_valid``
and ``out_data`` must be known at every core cycle from the sixth edge after
``core_rst_n`` falls (``RESET_RELEASE``), and ``apb_pready``, ``apb_pslverr``
and ``apb_prdata`` at every APB cycle from the fourth edge after ``apb_rst_n``
falls. The run also fails when an output is already known at the reset, when
no whole packet comes out, or when an access reads the wrong value.

``make xcheck-netlist`` runs the same harness on the final netlists of both
levels with the kit's cell models.

.. list-table::
   :header-rows: 1

   * - Run
     - Outputs known from (core, APB edge)
     - Reads after reset acted
     - Unknown reads
     - Beats (headers)
     - Time
   * - RTL
     - 1, 1
     - 1,741 core, 133 APB
     - 0
     - 36 (36)
     - 1.7 s
   * - Final netlists at ``29b5072``
     - 6, 4
     - 1,741 core, 133 APB
     - 0
     - 36 (36)
     - 7.0 s

Both runs pass. The RTL reads every output as known one edge after the reset
falls because an unknown ``if`` or ``case`` condition takes the ``else`` or
``default`` branch, which sets the outputs before the reset has reached them.
The RTL run therefore shows an unknown only where it is held, such as a
register without reset that keeps its value, or unknown data that reaches an
output. The netlist run has no such optimism: there the outputs become known
exactly at the edges that the specification allows, and not one edge earlier.

Planted unknowns
----------------

``tests/xcheck_fault.sh`` plants a register without reset that drives a
control output, and the check failed on both:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - RTL, ``apb_pslverr`` without its reset and its clear at the end of an access (``tests/cases/apb_pslverr_unreset.patch``)
     - unknown from the fourth APB edge after the reset fell until the first access ended, 35 reads, ``XCHECK FAIL``
   * - top netlist, the ``u_pack.out_valid`` flop fed from its own output
     - unknown at every core read from the sixth edge on, ``XCHECK FAIL``

A first planted fault, ``apb_pready`` without its reset, was not caught in the
RTL: the slave's ``default`` branch clears the ready flag in the first cycle,
while its state is still unknown. That is the optimism above, so the RTL
fault was changed to one that holds its value, and the netlist run carries the
stricter check.
