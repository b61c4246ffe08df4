# Case input of the floorplan check: compact lane settings frozen at another outline than the layout's.
export LANE_OUTLINE = 99.792 71.28
