Credit models at release 1.3
============================

``make model`` was run again at commit ``d8f780b``, which adds release 1.3's RTL patch, with the models and
settings of release 1.2. Its output folder was moved under the proofs' folder (``make model
MODEL_OUT=build/proof/model``), which changes nothing else. Rumur 2025.02.02 came from the distribution's
``rumur`` package, and each verifier was compiled with ``-O2 -mcx16`` and run on one thread of the shared
machine, beside proof jobs that took two further cores for part of the time.

All three runs passed with the states and rules recorded on the models page, and each stayed under its five
minutes. The target took 488 s in all.

.. code-block:: text

   protocol: pass, 2826070 states, 15566659 rules, 154 s
   pipeline: pass, 2489388 states, 12899482 rules, 175 s
   pipeline_window4: pass, 1898816 states, 11153568 rules, 139 s

===================== ====================================== ========== =========== =========== ===========
Run                   Settings                               States     Rules fired Release 1.2 Release 1.3
===================== ====================================== ========== =========== =========== ===========
``protocol``          as in the file                         2,826,070  15,566,659  170 s, pass 154 s, pass
``pipeline``          as in the file                         2,489,388  12,899,482  182 s, pass 175 s, pass
``pipeline_window4``  ``WINDOW=4 UNCREDITED_FRAMES=false``   1,898,816  11,153,568  143 s, pass 139 s, pass
===================== ====================================== ========== =========== =========== ===========

The release 1.2 times are those of the models page. Release 1.3 leaves the credit manager, the frame FIFO's read
gap and the credit take as they were, and neither model has the crossbar output. The protocol model's step in
which the free list finishes loading stands for release 1.3's loaded report as well, because that report also
rises once after a core reset, a few cycles after the load, and holds until the next core reset. The models
therefore needed no change. ``make model-as-written`` was not run.
