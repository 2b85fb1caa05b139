Flat timing and own measures
============================

We linked the top over the final netlists of both partitions, read each
level's extracted parasitics from its sign-off run (the partitions by
instance path), derated the 12 SRAMs by 10% and timed ``func`` and
``shift`` at SS and FF, one corner a session (``make flat-timing``). The
layout measures read the final DEFs (``make measure``). Inputs are the
sign-off runs of ``signoff-first`` and the top's whole run of the same
build.

Results
-------

- Setup at SS is met in both modes: +30.9 ps on ``core_clk`` in ``func``.
- Hold is met at SS and FF in both modes: +9.2 ps at FF on ``core_clk``.
- Insertion from the ``core_clk`` port is 425.2 ps at most over 31,027
  sinks (limit 600 ps) and the skew 64.4 ps (limit 100 ps), both at SS
  without derates. With derates the latest arrival is 455.5 ps.
- The five partition clock ports spread by 57.8 ps at SS against the plan's
  20 ps. The tree balances every sink flat, and NORM's own tree is about
  38 ps shorter than a tile's, so NORM's port comes later. This stays a
  listed miss.
- Hold buffers are 9.41% of the top's standard-cell area, against under 8%
  (tile 2.71%, NORM 6.20%), 4,499 cells of 23,345. We have not yet
  traced which paths they serve; the port budgets, which leave the derates
  on about 440 ps of latency out, are the first suspect, as they were at
  NORM. This stays a listed miss.

Excerpts
--------

.. code-block:: text

   Flat timing
   ===========
   
   =====  ======  =====  ========  ========  ========  =======  ==========
   Mode   Corner  Check  Clock     WNS (ps)  TNS (ps)  Failing  Result    
   =====  ======  =====  ========  ========  ========  =======  ==========
   func   SS      hold   core_clk  32.5      0.0       0        met       
   func   SS      hold   fab_clk   32.7      0.0       0        met       
   func   SS      setup  core_clk  30.9      0.0       0        met       
   func   SS      setup  fab_clk   443.3     0.0       0        met       
   func   FF      hold   core_clk  9.2       0.0       0        met       
   func   FF      hold   fab_clk   12.5      0.0       0        met       
   func   FF      setup  core_clk  352.5     0.0       0        not judged
   func   FF      setup  fab_clk   671.3     0.0       0        not judged
   shift  SS      hold   core_clk  32.5      0.0       0        met       
   shift  SS      hold   fab_clk   32.7      0.0       0        met       
   shift  SS      setup  core_clk  3252.5    0.0       0        met       
   shift  SS      setup  fab_clk   6444.7    0.0       0        met       
   shift  FF      hold   core_clk  9.2       0.0       0        met       
   shift  FF      hold   fab_clk   12.5      0.0       0        met       
   shift  FF      setup  core_clk  3608.9    0.0       0        not judged
   shift  FF      setup  fab_clk   6706.5    0.0       0        not judged
   =====  ======  =====  ========  ========  ========  =======  ==========
   
   Clock insertion and skew, without derates
   
   =====  ======  =====  ==========  ==============  ==================  =========  ========================  ===================
   Mode   Corner  Sinks  Least (ps)  Insertion (ps)  Late, derated (ps)  Skew (ps)  Insertion limit / budget  Skew limit / budget
   =====  ======  =====  ==========  ==============  ==================  =========  ========================  ===================
   func   SS      31027  360.8       425.2           455.5               64.4       met / within              met / within       
   func   FF      31027  213.5       250.4           267.7               36.9       met / within              met / within       
   shift  SS      31027  360.8       425.2           455.5               64.4       met / within              met / within       
   shift  FF      31027  213.5       250.4           267.7               36.9       met / within              met / within       
   =====  ======  =====  ==========  ==============  ==================  =========  ========================  ===================
   
   Clock arrivals, func at SS, without derates
   
   =========  ==========================  ==============  ===========  ==============
   Instance   Item                        Arrival (ps)    Budget (ps)  Against budget
   =========  ==========================  ==============  ===========  ==============
   u_tile0    clock port                  187.4 to 196.3  260          within        
   u_tile0    5614 sinks                  361.0 to 398.1  500          within        
   u_tile0    port to sinks               201.9           240          within        
   u_tile0    sink spread                 37.1            60           within        
   u_tile1    clock port                  192.1 to 200.7  260          within        
   u_tile1    5614 sinks                  365.2 to 402.3  500          within        
   u_tile1    port to sinks               201.7           240          within        
   u_tile1    sink spread                 37.1            60           within        
   u_tile2    clock port                  188.2 to 197.5  260          within        
   u_tile2    5614 sinks                  362.4 to 399.5  500          within        
   u_tile2    port to sinks               202.0           240          within        
   u_tile2    sink spread                 37.1            60           within        
   u_tile3    clock port                  187.3 to 196.1  260          within        
   u_tile3    5614 sinks                  360.8 to 397.9  500          within        
   u_tile3    port to sinks               201.8           240          within        
   u_tile3    sink spread                 37.1            60           within        
   u_norm     clock port                  252.4 to 253.9  260          within        
   u_norm     4786 sinks                  401.1 to 417.5  500          within        
   u_norm     port to sinks               163.5           240          within        
   u_norm     sink spread                 16.3            60           within        
   all ports  port spread                 57.8            20           over          
   top        3785 flops                  391.4 to 425.2  500          within        
   top        mean less partitions' mean  +35.5                                      

   Layout targets
   ==============
   
   ===========  =====  ==========  ============  ===============  ==============  ======  ==========  ==============  =====  ===============
   Level        Cells  Area (um2)  Hold buffers  Hold area (um2)  Hold share (%)  Limit   SLVT cells  SLVT share (%)  Limit  Utilization (%)
   ===========  =====  ==========  ============  ===============  ==============  ======  ==========  ==============  =====  ===============
   attn_tile    27417  4465        1885          121              2.71            met     1020        3.72            met    62.1           
   attn_norm    23331  3721        2897          231              6.20            met     967         4.14            met    72.6           
   sosnar_attn  23345  2948        4499          277              9.41            MISSED  1513        6.48            met    12.5           
   ===========  =====  ==========  ============  ===============  ==============  ======  ==========  ==============  =====  ===============
   
   Plain channels at the top
   
   =======  =======  ===========  ==========  =====
   From     To       Direction    Width (um)  Limit
   =======  =======  ===========  ==========  =====
   u_tile0  u_norm   east-west    10.18       met  
   u_norm   u_tile1  east-west    10.00       met  
   u_tile0  u_tile2  north-south  11.04       met  
   u_tile1  u_tile3  north-south  11.04       met  
   =======  =======  ===========  ==========  =====
   
   Keep-out at the top
   
   ============================================  ===========================  =====  =====  =====
   Shapes                                        Area (um)                    Count  First  Limit
   ============================================  ===========================  =====  =====  =====
   cells                                         185.20 119.54 225.20 159.54  0             met  
   M1 to M4 wires and vias (of 165299 segments)  185.20 119.54 225.20 159.54  0             met  
   ============================================  ===========================  =====  =====  =====

Each step stops on a missing or unparsed input. They were seen to fail on a
missing SPEF, a truncated and a garbled report, a sink with no arrival, a
hold slack edited negative, a router warning in the log, a DEF with a cell
and an M3 wire moved into the keep-out, and a truncated DEF.
