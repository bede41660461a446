# Bit-exact reference model
