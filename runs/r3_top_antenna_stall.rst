C5 to R3: top fixes on the first engine's views
===============================================

These runs kept P2's placement on the first engine's views (1200 x 720 um)
and changed only the clock tree stage: the scan-enable tree in place of the
``buf_1`` string, a ``buf_2`` at each switching SRAM input, and hold repair
after the tree at a margin of 0.15 ns (861 hold buffers). Global routing (G4)
had no overflow, setup +0.092 ns and hold +0.030 ns.

The first detailed route with these changes (R2 of that series) reached no
violation, but the antenna repair after routing stalled: in its third
reroute one worker ran alone on one thread for over 20 minutes with 66
violations left, and the run was stopped. The same route with
``SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the command line (R3) finished with no
router marker in 22 minutes but left 122 antenna nets, the worst a ratio of
262.8 on Metal4 against 200. Sign-off on R3, stopped before DRC, found those
antennas, one hold miss of -0.0053 ns from ``scan_in[18]`` at the fast
corner, and a typical-corner clock slew of 172 ps at a ``u_cfg_sync`` bank.

R3 stays a record only: the top was rebuilt on the resized engine as R2,
whose route with the same settings repaired its antennas in the normal way
and passes sign-off's antenna check. The stall was not explained.
