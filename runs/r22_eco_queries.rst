r22: the A1 ECO with its taps found from named objects
======================================================

The ECO script of r18 found six of its taps by names that synthesis generated: the two erased-mark
nets, the add's carry out with its inverter, the read-hit select of the ring node and the old D net
of ``out_data[2]``. Those names say nothing to a reader and move with any change of A0's synthesis.
Commit 20d2b45 finds each one from a named pin or register, as the respin notes now describe.

* The marks are the nets on pin ``dout1[26]`` of ``u_sample_ram_e0.u_sram`` and
  ``u_sample_ram_e1.u_sram``. They must still have no load and no port.
* The carry is reached from ``u_energy.energy_value[31]$_DFF_P_`` through the one ``nand2`` on its
  output (bit 31's generate), the ``o21a`` that takes that NAND on ``B1`` (the carry's complement)
  and the one inverter on the ``o21a``'s output.
* The old D net is the net on ``D`` of ``u_ring_node.out_data[2]$_DFF_PP0_``. Its driver must be
  an ``a22o``, and the read-hit select is that gate's ``B1``, which must come from an ``or2`` with
  ``u_ring_node.header[7]`` on ``A``.

When a step finds no cell or more than one of the expected kind, or a gate of another kind, the
script stops with a fault. In a scratch session on A0's final database each query returned the net
that the old name gave.

Rebuild
-------

``make eco`` reran only the ECO, since only the script's stamp changed, and ``make a1-gds`` reran
only the GDS. We compared the results with copies of the A1 results that the script of 8d1a7eb had
built, taken before the run::

    eco: 66 spares used, 134 nets routed again
    eco: wiring faults 0, antenna faults 0, router markers 0
    worst slack max 0.03
    worst slack min 0.08

=======================  ==========================  ==========================
result                   before (8d1a7eb)            after (20d2b45)
=======================  ==========================  ==========================
``pte.def``              sha256 4fab2000...          equal, byte for byte
``pte.odb``, ``pte.v``   as built                    equal, byte for byte
``eco.rpt`` (spares)     66 spares                   equal, byte for byte
``pte_raw.gds``          as built                    equal, byte for byte
``pte.gds``              sha256 7c290b64...          2a4130ad..., dates only
=======================  ==========================  ==========================

The final GDS has the same 8,143,507 records. Only the dates differ, in the library header and in
the 520 structure headers. A KLayout XOR of the old and new A1 GDS over all 51 layers found no
difference on any layer.

``make a1-equivalence`` proved the new netlist against the synthesized patched RTL::

    Verdict: EQUIVALENT (exit 0)

Sign-off's lock and design checks of ``pte_a1`` passed (3 of 3 and 14 of 14 items, a partial run).

Not run: the complete sign-off of A1 and ``make check-xor`` against A0. Both would judge a layout
that is byte for byte the one built before. The structure checks were tried only in the scratch
session and only for the read-hit select. Given the D net of ``out_data[4]``, which a buffer drives,
the query stopped with a fault as it should. No run of the script on a changed A0 was made.
