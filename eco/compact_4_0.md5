d26d5244be246991f0bab19a8916d2ef  final.def
