# Lines that the simulator adds after the design's own output, such as a
# count of repeated warnings.
simulator_notes := ^poppy:
