8a74e9bc040bc4b3766782811763facb  final.def
