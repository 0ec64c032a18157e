# Routing resource held back from the global router, shared by placement and routing

# Over the tiles the abstract blocks M1 to M5, so a layer's adjustment acts only on the strips
# and the channels. A region adjustment would hold back the strips alone, but this OpenROAD
# build raises the resources instead (GRT-0053 reported derated resources 5 to 28 times the
# original on M2 to M5, with the region given inside or up to the die's edge); it is not used.
proc hold_back_routing {adjustments} {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    set adjustment 0.0
    if {[dict exists $adjustments $layer]} { set adjustment [dict get $adjustments $layer] }
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Held back on M2 to M5, the layers of the cells' pin access; M6 and M7 run over the tiles.
# With nothing held back the global router read M2 and M3 15.8 and 20.4 % used and the first
# detailed-routing iteration left 40,658 listed markers in the strips (run cluster-010); with
# the tile's figures (M2 0.55, M3 0.45, M4 and M5 0.15) on that placement, the global router
# still overflowed 12,868 edges after its first congestion iteration, most of them vertical in
# the east strip beside the SRAMs (probe on the cluster-010 clock stage).
#
# The placer's routability mode reads half the tile's figures; on the spread placement of run
# cluster-011 it found nothing to inflate.
set cluster_placement_adjustments {M2 0.30 M3 0.20 M4 0.10 M5 0.10}
# The global router holds back the tile's figures, which its detailed routing converged with
# (run tile-017). On the 45 um east strip they overflowed 16,203 edges after three congestion
# iterations, in the sequencer's region and over column 3 beside it (probe on run cluster-014's
# clock stage), and with less held back (M2 0.20, M3 0.10, M4 and M5 0.05) the detailed router
# left 9,400 markers there after three iterations (run cluster-013). On the 90 um strip they route
# with no overflow (probes on the trees of runs cluster-015 and cluster-016).
set cluster_routing_adjustments {M2 0.55 M3 0.45 M4 0.15 M5 0.15}
