Runs
====

One row for each run that decided something. Timing is at SS with 5% derate and 25 ps
setup uncertainty unless the record says otherwise; figures that rest on the fakeram views
are estimates, since those views are typical only.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - M1
     - 0bf1fd8
     - model
     - fill measurement
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`model_fill`
   * - P1
     - fad3112
     - ``lpm_pipe``
     - placement
     - -7.3
     - -7.3
     - 5.5
     - 
     - 
     - 1,305
     - :doc:`pipe_place_1`
   * - T1
     - 72b83f8
     - ``setebos_lpm``
     - placement (provisional partition view)
     - +98.6
     - 0
     - 5.2
     - 
     - 
     - 3,315
     - :doc:`top_place_1`
