# Resistance of M8 and M9, which the platform leaves out, as the extraction
# rules give it. Without it the drop analysis of the final report stops.
set tech [[ord::get_db] getTech]
[$tech findLayer M8] setResistance 0.0084
[$tech findLayer M9] setResistance 0.0089
