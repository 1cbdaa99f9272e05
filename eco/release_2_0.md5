be1d71b611ef36e25e819c1e470bd703  final.def
