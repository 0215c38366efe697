.. ===========================================================================
.. README.rst : table of runs
.. ===========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
lists them in order.

=========================== ============ ============== ======= ======= ======= ========== ===== ===========
Run                         Commit       Stage reached  WNS ns  TNS ns  Hold ns Overflow   DRC   Area um2
=========================== ============ ============== ======= ======= ======= ========== ===== ===========
first_synthesis (lane)      66d849c      synthesis      --      --      --      --         --    5,606
first_synthesis (top, 6)    66d849c+     synthesis      --      --      --      --         --    1,746
=========================== ============ ============== ======= ======= ======= ========== ===== ===========
