# only the floorplan check reads these, since the placer is not constrained; they stay out of the
# partition's settings to leave the flow's stage stamps as they are
# track datapaths: hierarchy, region of the median of its cells as fractions of the core
# {west south east north}
set datapath_regions {
  {u_track_a          {0    0    0.5  1}}
  {u_track_b          {0.5  0    1    1}}
  {u_track_a/u_fir2d  {0    0    0.25 0.7}}
  {u_track_b/u_fir2d  {0    0.7  0.25 1}}
  {u_track_a/u_npml   {0    0    0.5  0.5}}
  {u_track_b/u_npml   {0.75 0    1    1}}
}
set datapath_tolerance 80.0
