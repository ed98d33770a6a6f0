# Mammoth-DFE reference model
