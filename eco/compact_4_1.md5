60ea9d6ee1a1b82abf0ea17e88733c8d  final.def
