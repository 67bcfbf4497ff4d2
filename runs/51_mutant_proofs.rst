Proofs for the top's surviving mutants 18 and 28
================================================

Run ``r51``: ``make mutant-proofs`` and ``make checks-selftest`` on a clean clone of ``24724b5``, from 18:37:56 UTC. The proofs took 17 s for both revisions. The lines that the scripts printed are in ``excerpts/mutant_proofs_r51.txt``.

Cause
-----

Sign-off's mutants check on the top leaves two survivors in every configuration of run ``r47``. Survivor 18 inverts ``u_pending.q[46]`` at ``wd_in`` of next-hop bank 3's macro, and survivor 28 holds ``reset_n`` at 1 in the logic of slice 2's ``r0_issue``. Neither changes an output port under the specified reset, so no test can kill either, and sign-off's own analysis did not settle them on a design of this size. Release 1.4 had committed only a reading of the RTL for both.

Fix
---

``scripts/mutant_cone.py`` flattens the top's RTL to single-bit cells, with the slices, the macros and the kit cells as black boxes, and walks forward from the macro's ``rd_out[46]``. It also checks on the macro's model that ``wd_in[46]`` reaches ``rd_out[46]`` alone. ``scripts/mutant_proof.py`` proves the four properties of ``tb/mutants/issue_reset_check.sv`` on the slice by k-induction in SymbiYosys and runs a cover task over the cases that they guard. The bench notes give the argument that joins the properties to the ports. ``make mutant-proofs`` runs both on the base and on the ECO revision's patched sources, CI runs that target, and the self-test runs both scripts on a bad input.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - Bad input
   * - 18, ``rd_out[46]`` of bank 3
     - no other net, no output port
     - no other net, no output port
     - bit 5 reaches 581 output port bits, FAIL
   * - 18, ``wd_in[46]`` in the macro's model
     - ``rd_out[46]`` only
     - ``rd_out[46]`` only
     - not run
   * - 28, four properties by induction of depth 6
     - PASS
     - PASS
     - without the reset of ``occupied``, the flags differ out of reset in step 3, FAIL
   * - 28, three covers
     - reached in steps 7, 7 and 9
     - reached in steps 7, 7 and 9
     - reached

The proof of 28 does not cover the cycles before the slice's reset input first settles low after power-up, and the readers of the differing state are taken from the RTL text, as the bench notes list.
