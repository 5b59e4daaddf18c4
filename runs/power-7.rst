power-7: placed estimates of the power changes after power-6
============================================================

Each change below was judged with ``make power`` on the placed netlist (no clock tree, estimated parasitics,
typical corner), in a clone of commit 597d52e with the change's commits applied; the RTL of each clone equals the
commits named here. The baseline is the same run on 597d52e. Figures in mW of standard-cell power; the ratio is
partial load of full load.

.. list-table::
   :header-rows: 1

   * - RTL
     - Full load
     - Partial load
     - Idle
     - Partial, idle
   * - release 1.0 (597d52e)
     - 11.926
     - 6.446
     - 1.339
     - 54.1%, 11.2%
   * - staging register by slot, with the read index gate (6c1d60a, 6d66e92)
     - 11.890
     - 6.395
     - 1.247
     - 53.8%, 10.5%
   * - stub selector without its S7 valid flag (f609268)
     - 11.980
     - 6.453
     - 1.321
     - 53.9%, 11.0%
   * - ring address, record phase and ring stubs from S7 (21cca8f, 0fd174f, 2535264)
     - 11.544
     - 6.136
     - 1.128
     - 53.2%, 9.8%

Between two placements of nearly the same netlist each kind moves by 0.05 to 0.09 mW, so the stub selector's
change (about 0.02 mW expected) is below what this estimate resolves, and its full-load figure rose by that
scatter only. The read index gate was taken back after review (ecbba47, design review D2), so the link receiver's
figure above still includes it. The placed estimate has no clock tree, so the record gate's single opening a
crossing (2535264), which removes one of its two clocks of the tree below it, does not show here.

Not run: a placed estimate of all the changes together, a layout with a clock tree, a routed power run and a
sign-off run of them. The changes together are therefore not yet measured, and release 1.0 stays the signed-off
state.
