# Case input of the floorplan check: compact top settings that raise the chain limit to 702, one over the level's own.
export TOP_SCAN_CHAIN_LIMIT = 702
