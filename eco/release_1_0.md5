a1e44687619d2c08926e1ea915b2cadf  final.def
