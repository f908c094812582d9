===========================================
41: Release run of the metal fix (nce_eco2)
===========================================

``signoff run signoff/nce_eco2.toml --release -j 5`` ran on the working build of run 39's layout
D, whose final DEF (0cfc0e38...) run 40 rebuilt byte for byte from a clean checkout. It passed
every check, ``record`` included, against the figures that run 39 recorded:

.. code-block:: text

   SIGNOFF PASS nce_eco2: 31 passed; not applicable: rebuilt, levels, faults

It ran beside the layout stages of run 40 and the extra DRC run (run 42). Its figures are run 39's:
setup +0.902 ns and hold +0.085 ns, power 14.02 mW, IR drop 0.044%, no cell added, moved, removed
or resized, and 44 nets rerouted.
