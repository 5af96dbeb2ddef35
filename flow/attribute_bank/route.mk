# clock tree
export REGISTER_TREE_MACROS = fakeram_256x128
