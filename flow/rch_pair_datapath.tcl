# only the floorplan check reads these, since the placer is not constrained, and they stay out of the
# partition's settings because every stage's stamp digests that file
# track datapaths: hierarchy, region of its cells' median as fractions of the core {west south east north}
set datapath_regions {
  {u_track_a          {0    0    0.5  1}}
  {u_track_b          {0.5  0    1    1}}
  {u_track_a/u_fir2d  {0    0    0.25 0.7}}
  {u_track_b/u_fir2d  {0    0.7  0.25 1}}
  {u_track_a/u_npml   {0    0    0.5  0.5}}
  {u_track_b/u_npml   {0.75 0    1    1}}
}
set datapath_tolerance 80.0

# medians that stand outside their region in the released layout, each listed as an open item with its
# reason: the check reports them as open instead of failing, and fails every other one
set datapath_open {}
