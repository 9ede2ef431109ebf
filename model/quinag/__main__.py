import sys

from . import constants


def usage():
    print("usage: python3 -m quinag constants", file=sys.stderr)
    return 2


def main(arguments):
    if arguments == ["constants"]:
        constants.main()
        return 0
    return usage()


sys.exit(main(sys.argv[1:]))
