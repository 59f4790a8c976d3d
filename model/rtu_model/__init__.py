# Urmston-RTU reference model
