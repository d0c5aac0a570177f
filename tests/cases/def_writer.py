# Small DEF files for the layout checks' test cases
UNITS = 1000
DIE_WIDTH = 209898
DIE_HEIGHT = 291600


def def_file(generator, sections):
    # A DEF with the die of the layout and the given sections' lines
    lines = [
        f"# Written by {generator}",
        "VERSION 5.8 ;",
        "DIVIDERCHAR \"/\" ;",
        "BUSBITCHARS \"[]\" ;",
        "DESIGN pipit_ssm ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        f"DIEAREA ( 0 0 ) ( {DIE_WIDTH} {DIE_HEIGHT} ) ;",
    ]
    return "\n".join(lines + sections + ["END DESIGN", ""])
