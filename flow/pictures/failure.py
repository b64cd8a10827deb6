import sys


class PictureError(Exception):
    pass


def fail(message):
    print(f"FAIL pictures: {message}", file=sys.stderr)
    sys.exit(1)


def run(main):
    try:
        main()
    except PictureError as error:
        fail(str(error))
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")
