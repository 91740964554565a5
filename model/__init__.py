# Readout board reference model
