# Global placement

global_placement -timing_driven -density $place_density
