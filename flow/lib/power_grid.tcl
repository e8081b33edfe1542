# Supply connections and the grid that the level's floorplan defined
global_connect
pdngen
