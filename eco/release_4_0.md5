04f0322fba57008f4737867675ebd849  final.def
