.. This part is completed from the first synthesis and floorplan.
