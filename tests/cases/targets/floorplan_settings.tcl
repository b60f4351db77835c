# Floorplan settings excerpt: the starting utilisation set to 60% instead of 52%.
set target_util 0.60
set aspect 1.6
set halo 2.0
set mouth_in 10.0
