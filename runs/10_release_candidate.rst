==========================================================
Run 10: release candidate, top failed on a stale open item
==========================================================

Both levels were rebuilt with ``make signoff SIGNOFF_FLAGS=--record`` from a
clean checkout of commit dfc0f7a, which holds the top grid of run 09, the
top's placement repair and clock-tree order, the fitted wire values and the
partition's limited repair on global routes. Its layouts are byte for byte
those of run 11, since the commits between change no layout script.

.. code-block:: text

   SIGNOFF PASS ptw_slice: 28 passed; not applicable: frozen, antenna, rebuilt,
                levels, faults, record
   SIGNOFF FAIL cranefly_ptw (not signed off): 28 passed; failed: ir;
                not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  ir           2 of 3 items passed, 5396 s
           fail pending/*: nothing fails under the pending row cranefly_ptw:ir: remove the row

Both rails of the top met their share (VDD 0.81%, VSS 0.90%), so the open
item for the top's drop no longer had a miss under it, and the sign-off
command fails a row under which nothing fails. The row was removed in commit
8e53932, and run 11 repeated the whole run from that commit. Every other check
of both levels passed, and the own scripts gave the results of run 11. Run 10
also served the first build of the hand-off views, in which the views' port
slack check missed its band in two groups (``signoff/pending``).
