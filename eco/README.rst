ECO: revision B
===============

``revision_b.patch`` turns a copy of revision A's RTL into revision B's,
which adds the robust weighting of *Revision B: robust weighting* in the
specification. Revision A's ``rtl/`` stays as it was signed off, so the
frozen layout rebuilds from it unchanged.

The patch is a unified diff of the folder ``rtl`` with one leading path
component, new files included. It applies at the root of a folder that holds
a copy of ``rtl/``:

.. code-block:: sh

   mkdir -p build/revb/src && cp -r rtl build/revb/src/rtl
   cd build/revb/src && patch -p1 < ../../../eco/revision_b.patch

The build applies it the same way into ``build/revb/src/rtl``, and the unit
bench of ``tests/unit/fit_engine_revb`` into its own build folder.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``cfg_regs.sv``
     - BOUNDS is staged and made active like the other types, output
       ``active_bounds``
   * - ``arundo.sv``
     - ``active_bounds`` to the fit engine
   * - ``fit_engine.sv``
     - the bounds are captured at frame end, and state ``BOUNDS`` converts
       them before each pass
   * - ``fit_scalar.sv``
     - N33 is loaded with the exponent of the sum of weights
   * - ``fit_pass.sv``
     - product 11 for the weight, valid and last-point bits beside the
       residual, the accumulators moved to ``fit_weight``
   * - ``fit_weight.sv``
     - new: bounds conversion, weights, the weighting products and the
       accumulators
   * - ``fit_inverse_square_seed.sv``
     - new: the table of ``1/mu^2``

Revision B's file list is revision A's with ``fit_inverse_square_seed.sv``
and ``fit_weight.sv`` added before ``fit_pass.sv``.
