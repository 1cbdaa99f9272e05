0d183e1d876aa910d41035a663986663  final.def
