.. ---------------------------------------------------------------------------
.. runs.rst : table of the layout and sign-off runs
.. ---------------------------------------------------------------------------

====
Runs
====

Every run that decided something has a record in this folder. Table 1 lists
them in order. Slacks are at SS unless the column says otherwise, and a dash
marks a figure that the run did not reach.

.. table:: Table 1. Runs

   ==========  ==========  =======  ======  ==================  ========  ========  =========  =========  ======  ==========
   Run         Commit      LANES    Cells   Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow   DRC     Area (um2)
   ==========  ==========  =======  ======  ==================  ========  ========  =========  =========  ======  ==========
   place_01    09fcc90     64       98,482  detailed placement  0.0       0.0       24.1       0.0976     -       28,154
   place_02    ebdbd16     43       75,851  detailed placement  0.0       0.0       26.8       0.0972     -       25,643
   ==========  ==========  =======  ======  ==================  ========  ========  =========  =========  ======  ==========

Cells are the placed components (cells, taps and buffers). Overflow is
global placement's final overflow until a run reaches global routing, and
the routing overflow from then on. Area is the standard-cell area.
