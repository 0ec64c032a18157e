# Committed views of the routed tile

Generated files: `cgra_tile.lef` and the Liberty views `cgra_tile_ss.lib`, `cgra_tile_ff.lib` and
`cgra_tile_tt.lib` are the output of `make tile-views` (`flow/tile/views.sh`, `flow/tile/views.tcl`,
one corner a session) on run tile-025's final database (record 041), copied here unchanged.

The cluster's stages read these files (`CLUSTER_TILE_VIEWS`, default this folder), so that a rebuild
can lay out the cluster while the tile routes. `make tile-views-check` (`scripts/check_tile_views.sh`)
holds the rebuilt tile's views in `build/cgra_tile/views` to these files byte for byte, and the
cluster's sign-off in `make signoff` waits for it. When a change to the tile moves its views, the check
fails: write the views again with `make tile-views`, copy them here and lay out the cluster again.
